#include "video_source.h"

VideoFormat interlaced_1080() {
    VideoFormat format;
    format.width = 1920;
    format.height = 1080;
    format.line_blank = 280;
    format.sync_width = 44;
    format.back_porch = 192;
    format.field_blank = 20;
    format.field_tail[0] = 3;
    format.field_tail[1] = 2;
    format.vsync_lines = 5;
    format.early_field2_vsync = true;
    return format;
}

uint32_t VideoSource::junk() {
    random_ ^= random_ << 13;
    random_ ^= random_ >> 17;
    random_ ^= random_ << 5;
    return random_;
}

void VideoSource::start() {
    random_ = 0x2545F491u * uint32_t(port + 1);
    state_ = State::lead_in;
    lead_target_ = first_picture;
    lead_lines_ = format.lead_lines;
    line_ = 0;
    pixel_ = 0;
}

void VideoSource::new_epoch(Time now) {
    if (!log.empty() && log.back().state == PortPicture::open) {
        log.back().state = PortPicture::aborted;
        log.back().end = now;
    }
    ++epoch_;
    next_count_ = 0;
}

void VideoSource::loss(Time now, bool clock) {
    ++losses;
    if (!log.empty() && log.back().state == PortPicture::open) {
        log.back().state = PortPicture::aborted;
        log.back().end = now;
    }
    state_ = clock ? State::clock_lost : State::sync_lost;
    gap_end_ = now + loss_gap;
    if (clock && stop_clock) stop_clock(loss_gap);
}

void VideoSource::jump(const SourceEvent& event) {
    if (event.kind == SourceEvent::return_at_start) {
        // two lines of HSYNC ahead of the edge, so the port has the line period
        state_ = event.picture < pictures ? State::lead_in : State::finished;
        lead_target_ = event.picture;
        lead_lines_ = 2;
        line_ = 0;
        pixel_ = 0;
        return;
    }
    picture_ = event.picture;
    field_ = event.kind == SourceEvent::return_at_start ? 0 : event.field;
    line_ = event.kind == SourceEvent::return_at_start ? 0 : format.field_blank + event.line;
    pixel_ = 0;
    if (line_ >= format.field_lines(field_)) {
        line_ = 0;
        if (++field_ == 2) {
            field_ = 0;
            ++picture_;
        }
    }
    if (loop && picture_ >= pictures) {
        picture_ = 0;
        ++passes;
    }
    state_ = picture_ < pictures ? State::running : State::finished;
}

bool VideoSource::edge(Time now, bool rising, VideoPins& pins) {
    if (rising == launch_rising) {
        fall(now, pins);
        return true;
    }
    if (!junk_at_other_edge) return false;
    const uint32_t noise = junk();
    pins.y = uint16_t(noise & 0x3FF);
    pins.c = uint16_t(noise >> 10 & 0x3FF);
    return true;
}

void VideoSource::advance(Time now) {
    (void)now;
    if (++pixel_ < format.line_length()) return;
    pixel_ = 0;
    if (state_ == State::lead_in) {
        if (++line_ == lead_lines_) {
            state_ = State::running;
            picture_ = lead_target_;
            field_ = 0;
            line_ = 0;
        }
        return;
    }
    if (++line_ < format.field_lines(field_)) return;
    line_ = 0;
    if (++field_ < 2) return;
    field_ = 0;
    if (++picture_ >= pictures) {
        if (loop) {
            picture_ = 0;
            ++passes;
        } else {
            state_ = State::finished;
        }
    }
    while (next_launch_change_ < launch_changes.size() && launch_changes[next_launch_change_].picture <= picture_)
        launch_rising = launch_changes[next_launch_change_++].rising;
}

void VideoSource::fall(Time now, VideoPins& pins) {
    const uint32_t noise = junk();
    pins.c = uint16_t(noise & 0x3FF);
    pins.y = uint16_t(noise >> 10 & 0x3FF);
    pins.hsync = false;
    pins.vsync = false;
    pins.de = false;

    if (state_ == State::clock_lost || (state_ == State::sync_lost && now >= gap_end_)) {
        if (next_event_ < events.size()) {
            jump(events[next_event_]);
            ++next_event_;
        } else {
            state_ = State::finished;
        }
    }

    // a loss takes effect at the start of the line that carries its active line
    if (state_ == State::running && pixel_ == 0 && next_event_ < events.size() &&
        events[next_event_].kind == SourceEvent::loss) {
        const SourceEvent& event = events[next_event_];
        int picture = event.picture, field = event.field, line = format.field_blank + event.line;
        if (line >= format.field_lines(field)) {
            line = 0;
            if (++field == 2) {
                field = 0;
                ++picture;
            }
        }
        if (picture == picture_ && field == field_ && line == line_) {
            ++next_event_;
            loss(now, event.clock_stops);
            return;
        }
    }

    if (state_ == State::idle || state_ == State::finished || state_ == State::sync_lost ||
        state_ == State::clock_lost)
        return;

    const int length = format.line_length();
    pins.hsync = pixel_ < format.sync_width;
    if (state_ == State::lead_in) {
        advance(now);
        return;
    }

    const int half = length / 2;
    if (field_ == 0)
        pins.vsync = line_ < format.vsync_lines ||
                     (format.early_field2_vsync && line_ == format.field_lines(0) - 1 && pixel_ >= half);
    else if (format.early_field2_vsync)
        pins.vsync = line_ < format.vsync_lines - 1 || (line_ == format.vsync_lines - 1 && pixel_ < half);
    else
        pins.vsync = (line_ == 0 && pixel_ >= half) || (line_ > 0 && line_ < format.vsync_lines) ||
                     (line_ == format.vsync_lines && pixel_ < half);

    const int active = line_ - format.field_blank;
    const int column = pixel_ - format.back_porch;
    bool short_line = false;
    for (const SourceEvent& event : short_lines)
        short_line |= event.picture == picture_ && event.field == field_ && event.line == active;
    const int run = short_line ? format.width - 8 : format.width;
    if (active >= 0 && active < format.height / 2 && column >= 0 && column < run) {
        pins.de = true;
        const uint8_t luma = row(picture_, 2 * active + field_)[column];
        pins.y = uint16_t(luma << 2 | (noise & 3));
    }
    if (short_line && column == run && !log.empty() && log.back().state == PortPicture::open) {
        log.back().state = PortPicture::aborted;
        log.back().end = now;
    }

    // the port's view
    if (field_ == 0 && line_ == 0 && pixel_ == 0) {
        if (!log.empty() && log.back().state == PortPicture::open) {
            log.back().state = PortPicture::aborted;
            log.back().end = now;
        }
        if (port_enabled) {
            counting_ = true;
            PortPicture entry;
            entry.epoch = epoch_;
            entry.count = next_count_++;
            entry.source = picture_ + passes * pictures;
            entry.start = now;
            log.push_back(entry);
        } else {
            epoch_ += counting_;
            counting_ = false;
            next_count_ = 0;
            ++disabled_starts;
        }
    }
    if (field_ == 1 && active == format.height / 2 - 1 && column == format.width - 1 && !log.empty() &&
        log.back().state == PortPicture::open && log.back().source == picture_ + passes * pictures) {
        log.back().state = PortPicture::complete;
        log.back().end = now;
    }

    advance(now);
}
