#include "checker.h"

namespace {

uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset) {
    return uint16_t(bytes[offset] | bytes[offset + 1] << 8);
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset) {
    return uint32_t(bytes[offset] | bytes[offset + 1] << 8 | bytes[offset + 2] << 16 |
                    uint32_t(bytes[offset + 3]) << 24);
}

}  // namespace

bool parse_record(const std::vector<uint8_t>& payload, DeviceRecord& record, std::string& problem) {
    if (payload.size() < 32 || payload.size() % 4 != 0) {
        problem = text("record of %zu bytes", payload.size());
        return false;
    }
    const size_t n = (payload.size() - 28) / 4;
    const size_t t = 4 * n;
    record.channel = payload[t];
    record.field_pair = payload[t + 1] & 1;
    record.reference_valid = payload[t + 1] & 2;
    record.set_number = get16(payload, t + 2);
    record.picture_count = get32(payload, t + 4);
    record.missed = get16(payload, t + 8);
    record.width = get16(payload, t + 10);
    record.height = get16(payload, t + 12);
    record.regions = get16(payload, t + 14);
    record.sum_frame = get32(payload, t + 16);
    record.sum_field = get32(payload, t + 20);
    record.cycles = get32(payload, t + 24);
    record.frame_cost.resize(n);
    record.field_cost.resize(n);
    for (size_t index = 0; index < n; ++index) {
        record.frame_cost[index] = get16(payload, 4 * index);
        record.field_cost[index] = get16(payload, 4 * index + 2);
    }
    if (payload[t + 1] & 0xFC) {
        problem = text("record flags %02x have unused bits set", payload[t + 1]);
        return false;
    }
    if (record.regions != n) {
        problem = text("record of %zu regions says N = %u", n, record.regions);
        return false;
    }
    if (record.channel > 2) {
        problem = text("record for channel %u", record.channel);
        return false;
    }
    return true;
}

Checker::Checker(Bench& bench, const PictureStore* stores[3]) : bench_(bench) {
    for (int c = 0; c < 3; ++c) {
        stores_[c] = stores[c];
        channels_[c].lane.reset(new paff::Lane(c, search_ranges()));
        channels_[c].sets.push_back(paff::Settings{});
    }
}

void Checker::use_ranges(const paff::Ranges& ranges) {
    for (int c = 0; c < 3; ++c) channels_[c].lane.reset(new paff::Lane(c, ranges));
}

void Checker::commit(int channel, const paff::Settings& settings) {
    Channel& state = channels_[size_t(channel)];
    paff::Settings set = settings;
    set.set_number = uint16_t(state.sets.size());
    state.sets.push_back(set);
}

void Checker::settings_reset() {
    for (Channel& state : channels_) {
        state.previous_sets = state.sets;
        state.sets.assign(1, paff::Settings{});
    }
}

void Checker::memory_or_core_reset(Time when) {
    for (Channel& state : channels_) {
        state.reset_pending = true;
        state.reset_time = when;
        state.continuity = false;
    }
}

void Checker::rings_emptied() {
    for (bool& flag : paused) flag = false;
}

// a channel that has no record since its pictures were lost matches none of them
void Checker::skip_started_before(int channel, Time when) {
    Channel& state = channels_[size_t(channel)];
    const std::vector<PortPicture>& log = bench_.video[channel].log;
    while (state.next_entry < log.size() && log[state.next_entry].start < when) ++state.next_entry;
}

void Checker::may_lose_completed(Time before) {
    for (int c = 0; c < 3; ++c)
        for (PortPicture& entry : bench_.video[c].log)
            if (!entry.matched && entry.state == PortPicture::complete && entry.end < before) entry.may_be_lost = true;
}

void Checker::on_packet(const DevicePacket& packet) {
    if (packet.aborted) return;
    if (packet.type == 0x92) {
        if (packet.payload[0] > 2 || packet.payload[1] < 1 || packet.payload[1] > 4)
            bench_.fail(text("event with channel %u code %u", packet.payload[0], packet.payload[1]));
        events.push_back(packet.payload);

        // pause and resume alternate, and only a memory reset ends a pause without a resume
        const unsigned c = packet.payload[0], code = packet.payload[1];
        if (c <= 2 && code == 3) {
            if (paused[c]) bench_.fail(text("channel %u: pause reported again without a resume", c));
            paused[c] = true;
        }
        if (c <= 2 && code == 4) {
            if (!paused[c]) bench_.fail(text("channel %u: resume reported without a pause", c));
            paused[c] = false;
        }
        return;
    }
    if (packet.type != 0x90) return;
    DeviceRecord record;
    std::string problem;
    if (!parse_record(packet.payload, record, problem)) {
        bench_.fail(problem);
        return;
    }
    record.time = packet.time;
    records[record.channel].push_back(record);
    check_record(record);
}

void Checker::check_record(const DeviceRecord& record) {
    const int c = record.channel;
    Channel& state = channels_[c];
    std::vector<PortPicture>& log = bench_.video[c].log;
    const std::string name = text("channel %d record with picture count %u", c, record.picture_count);

    // which picture the device analyzed. After a pixel reset or a disabled
    // start the count repeats, and a broken picture of the old count is never
    // recorded, so the first completed picture with the count is taken.
    size_t found = log.size();
    for (size_t index = state.next_entry; index < log.size(); ++index) {
        if (log[index].count != record.picture_count) continue;
        if (found == log.size()) found = index;
        if (log[index].state == PortPicture::complete) {
            found = index;
            break;
        }
    }
    if (found == log.size()) {
        bench_.fail(name + " matches no picture start that the port saw");
        ++mismatches;
        return;
    }
    PortPicture& entry = log[found];
    if (entry.state != PortPicture::complete) {
        bench_.fail(name + text(" is for source picture %d, which the source broke", entry.source));
        ++mismatches;
    }
    unsigned skipped = 0;
    for (size_t index = state.next_entry; index < found; ++index) {
        const PortPicture& gone = log[index];
        ++skipped;
        if (gone.state == PortPicture::complete && !gone.may_be_lost)
            bench_.fail(text("channel %d: no record for source picture %d (picture count %u) before count %u", c,
                             gone.source, gone.count, record.picture_count));
    }
    const bool same_epoch = state.next_entry == 0 || log[state.next_entry - 1].epoch == entry.epoch;
    if (state.continuity && same_epoch && record.missed != skipped)
        bench_.fail(name + text(" says %u missed, the port saw %u pictures go", record.missed, skipped));

    // a reset can lose a picture without a count, never count one that was not lost
    if (!state.continuity && same_epoch && record.missed > skipped)
        bench_.fail(name + text(" says %u missed across a reset, the port saw only %u pictures go", record.missed,
                                skipped));
    state.continuity = true;
    state.next_entry = found + 1;
    entry.matched = true;
    missed_total[c] += record.missed;

    // the model's record of the same picture
    const std::vector<paff::Settings>* sets = &state.sets;
    if (record.set_number >= sets->size() && record.set_number < state.previous_sets.size())
        sets = &state.previous_sets;
    if (record.set_number >= sets->size()) {
        bench_.fail(name + text(" uses settings set %u, which was never committed", record.set_number));
        ++mismatches;
        return;
    }
    if (state.reset_pending && !record.reference_valid) {
        state.lane->reset();
        state.reset_pending = false;
    }
    const paff::Picture& picture = stores_[c]->at(entry.source);
    const paff::Record model =
        state.lane->analyze(picture, (*sets)[record.set_number], record.picture_count, record.missed);

    MatchedRecord summary;
    summary.source = entry.source;
    summary.picture_count = record.picture_count;
    summary.missed = record.missed;
    summary.reference_valid = record.reference_valid;
    summary.field_pair = record.field_pair;
    summary.time = record.time;
    matched[c].push_back(summary);

    std::string difference;
    auto field = [&](const char* what, long device, long expected) {
        if (difference.empty() && device != expected)
            difference = text("%s is %ld, the model gives %ld", what, device, expected);
    };
    field("reference valid", record.reference_valid, model.reference_valid);
    field("channel", record.channel, model.channel);
    field("width", record.width, model.width);
    field("height", record.height, model.height);
    field("region count", long(record.regions), long(model.regions.size()));
    if (difference.empty()) {
        const int per_band = record.width / 16;
        for (size_t n = 0; n < model.regions.size() && difference.empty(); ++n) {
            const int rx = per_band ? int(n) % per_band : 0, by = per_band ? int(n) / per_band : 0;
            if (record.frame_cost[n] != model.regions[n].frame_cost)
                difference = text("region %zu (rx %d, by %d) frame cost is %u, the model gives %u", n, rx, by,
                                  record.frame_cost[n], model.regions[n].frame_cost);
            else if (record.field_cost[n] != model.regions[n].field_cost)
                difference = text("region %zu (rx %d, by %d) field cost is %u, the model gives %u", n, rx, by,
                                  record.field_cost[n], model.regions[n].field_cost);
        }
    }
    field("frame sum", record.sum_frame, model.sum_frame);
    field("field sum", record.sum_field, model.sum_field);
    field("decision", record.field_pair, model.field_pair);
    field("set number", record.set_number, model.set_number);
    if (!difference.empty()) {
        bench_.fail(name + text(" (source picture %d): ", entry.source) + difference);
        ++mismatches;
    }
}

bool Checker::all_done() const {
    for (int c = 0; c < 3; ++c) {
        if (bench_.video[c].running()) return false;
        for (const PortPicture& entry : bench_.video[c].log)
            if (entry.state == PortPicture::complete && !entry.matched && !entry.may_be_lost) return false;
    }
    return true;
}

void Checker::finish() {
    for (int c = 0; c < 3; ++c) {
        const std::vector<PortPicture>& log = bench_.video[c].log;
        for (size_t index = channels_[c].next_entry; index < log.size(); ++index) {
            const PortPicture& entry = log[index];
            if (entry.state == PortPicture::complete && !entry.matched && !entry.may_be_lost)
                bench_.fail(text("channel %d: no record for source picture %d (picture count %u)", c, entry.source,
                                 entry.count));
        }
    }
}
