#pragma once

#include "sdram_model.h"

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

struct VideoFormat {
    int width = 256;
    int height = 64;
    int line_blank = 88;
    int sync_width = 16;
    int back_porch = 40;
    int field_blank = 8;
    int field_tail[2] = {0, 0};
    int vsync_lines = 3;
    int lead_lines = 4;

    // The field-2 VSYNC rises in the middle of the last line of field 1, as in
    // SMPTE 274M, instead of the middle of the first line of field 2.
    bool early_field2_vsync = false;

    int line_length() const { return width + line_blank; }
    int field_lines(int field = 0) const { return field_blank + height / 2 + field_tail[field]; }
    int frame_lines() const { return field_lines(0) + field_lines(1); }
};

// 1080i at 74.25 MHz: 2,200 clocks a line, fields of 563 and 562 lines
VideoFormat interlaced_1080();

struct VideoPins {
    bool hsync = false;
    bool vsync = false;
    bool de = false;
    uint16_t y = 0;
    uint16_t c = 0;
};

// what the port sees: one entry per field-1 VSYNC it can see
struct PortPicture {
    enum State { open, complete, aborted };
    int epoch = 0;
    uint32_t count = 0;
    int source = 0;
    Time start = 0;
    Time end = 0;
    State state = open;
    bool matched = false;
    bool may_be_lost = false;
};

// the source's launch edge from the start of a picture on
struct LaunchChange {
    int picture = 0;
    bool rising = false;
};

struct SourceEvent {
    enum Kind { loss, return_at_start, return_mid_picture };
    Kind kind = loss;
    int picture = 0;
    int field = 0;  // 0 field 1, 1 field 2
    int line = 0;   // active line within the field
    bool clock_stops = false;
};

class VideoSource {
public:
    int port = 0;
    VideoFormat format;
    int pictures = 0;
    int first_picture = 0;
    bool loop = false;  // after the last picture the sequence starts again at picture 0

    // A looping source numbers the pictures of its later passes on from the
    // last, so the port's view names each picture it sent once.
    int passes = 0;
    std::function<const uint8_t*(int source, int row)> row;
    std::function<void(Time gap)> stop_clock;
    Time loss_gap = 20000000;  // a loss lasts 20 us of simulated time
    std::vector<SourceEvent> events;

    // lines whose DE run ends early, which breaks the open picture
    std::vector<SourceEvent> short_lines;

    // The port applies its enable at a field-1 start. A start while it is
    // clear opens no picture and restarts the count at 0.
    bool port_enabled = true;
    int disabled_starts = 0;

    void start();
    bool done() const { return state_ == State::finished; }
    bool running() const { return state_ != State::idle && state_ != State::finished; }
    bool sending() const { return state_ == State::running; }
    int picture() const { return picture_; }
    int field() const { return field_; }
    int line() const { return line_; }

    // The outputs change after the launch edge, the falling edge unless
    // launch_rising is set. With junk_at_other_edge the luma and chroma pins
    // carry junk from the other edge up to the launch edge, so a register
    // clocked at the launch edge, which would take them while they change,
    // gets junk. The syncs and DE keep their old levels, one of the two that
    // such a register can take, so the port sees no edge that was not sent.
    bool launch_rising = false;
    bool junk_at_other_edge = false;
    std::vector<LaunchChange> launch_changes;

    // every pixel clock edge, true when the pins changed
    bool edge(Time now, bool rising, VideoPins& pins);

    // the outputs of one pixel clock, at the launch edge
    void fall(Time now, VideoPins& pins);

    void new_epoch(Time now);
    std::vector<PortPicture> log;
    uint64_t losses = 0;

private:
    enum class State { idle, lead_in, running, sync_lost, clock_lost, finished };
    void advance(Time now);
    void jump(const SourceEvent& event);
    void loss(Time now, bool clock);
    uint32_t junk();

    State state_ = State::idle;
    int picture_ = 0;
    int lead_target_ = 0;
    int lead_lines_ = 0;
    int field_ = 0;
    int line_ = 0;
    int pixel_ = 0;
    size_t next_event_ = 0;
    uint64_t gap_until_ = 0;
    Time gap_end_ = 0;
    size_t next_launch_change_ = 0;
    int epoch_ = 0;
    uint32_t next_count_ = 0;
    bool counting_ = true;
    uint32_t random_ = 0x1234567;
};
