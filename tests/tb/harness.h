#pragma once

#include "bench.h"
#include "checker.h"
#include "pictures.h"
#include "sequence.h"

#include <algorithm>
#include <cmath>
#include <memory>

// register map
constexpr uint16_t ID = 0x0000;
constexpr uint16_t VERSION = 0x0001;
constexpr uint16_t RESET_COMMAND = 0x0002;
constexpr uint16_t STATUS = 0x0003;
constexpr uint16_t SCRATCH = 0x0004;
constexpr uint16_t PORT_CONTROL = 0x00;
constexpr uint16_t PORT_FORMAT = 0x01;
constexpr uint16_t RING_RESUME = 0x02;
constexpr uint16_t PORT_STATUS = 0x03;
constexpr uint16_t PICTURE_COUNT = 0x04;
constexpr uint16_t MISSED_TOTAL = 0x05;
constexpr uint16_t RING_STATUS = 0x06;
constexpr uint16_t H_TAPS = 0x08;
constexpr uint16_t V_TAPS = 0x09;
constexpr uint16_t LAMBDA = 0x0A;
constexpr uint16_t WEIGHTS = 0x0B;
constexpr uint16_t SETTINGS_COMMIT = 0x0C;
constexpr uint16_t SETTINGS_STATUS = 0x0D;
constexpr uint16_t LANE_CONTROL = 0x0E;
constexpr uint16_t LANE_CYCLES = 0x10;
constexpr uint16_t RECORD_COUNT = 0x11;
constexpr uint16_t DEBUG_ADDRESS = 0x0300;
constexpr uint16_t DEBUG_WRITE_DATA = 0x0301;
constexpr uint16_t DEBUG_COMMAND = 0x0302;
constexpr uint16_t DEBUG_READ_DATA = 0x0303;
constexpr uint16_t LINK_STATUS = 0x0400;

constexpr int PIXEL0 = 1, MEMORY = 8, CORE = 16, FIFO = 32;

// search cycles of one region in the design's build, 48 (2 RANGE_FIELD_Y + 1)
constexpr int REGION_CYCLES = 48 * (2 * search_ranges().field_y + 1);

inline uint16_t channel_register(int channel, uint16_t offset) {
    return uint16_t(0x0100 + 0x40 * channel + offset);
}

inline uint32_t taps_word(const std::array<int8_t, 4>& taps) {
    return uint32_t(uint8_t(taps[0])) | uint32_t(uint8_t(taps[1])) << 8 | uint32_t(uint8_t(taps[2])) << 16 |
           uint32_t(uint8_t(taps[3])) << 24;
}

inline int padded(int height) {
    return (height / 2 + 15) / 16 * 16;
}

class Run {
public:
    Run(Bench& bench, int width, int height, int pictures) : bench(bench), width(width), height(height) {
        const PictureStore* pointers[3] = {&stores[0], &stores[1], &stores[2]};
        checker.reset(new Checker(bench, pointers));
        bench.on_packet = [this](const DevicePacket& packet) { checker->on_packet(packet); };
        const int regions = width / 16 * (padded(height) / 16);
        bench.host.length_valid = [regions](uint8_t, size_t length) { return length == size_t(4 * regions + 28); };

        // blanking sized so a lane finishes a picture in about two thirds of its period
        VideoFormat format;
        format.width = width;
        format.height = height;
        const double lane = regions * REGION_CYCLES * 20e3 * 1.5;
        const double line = format.line_length() * 1e6 / 74.25;
        format.field_blank = std::max(6, int(std::ceil(lane / (2 * line))) - height / 2);
        for (int n = 0; n < 3; ++n) {
            bench.video[n].format = format;
            bench.video[n].pictures = pictures;
            bench.video[n].row = [this, n](int source, int row) { return stores[n].row(source, row); };
        }
    }

    void scenes(const Scene& scene, int pictures) {
        for (int n = 0; n < 3; ++n) {
            Scene own = scene;
            own.width = width;
            own.height = height;
            own.seed = scene.seed + 101 * uint32_t(n);
            stores[n].generate(own, pictures);
        }
    }

    Time picture_period() const {
        const VideoFormat& format = bench.video[0].format;
        return Time(2.0 * format.field_lines() * format.line_length() * 1e6 / 74.25);
    }

    void bring_up(bool program = true) {
        bench.run_for(4 * us);
        if (bench.read(ID) != 0x50414646) bench.fail("ID does not read PAFF");
        const uint32_t version = bench.read(VERSION);
        if (version != (0x00020100u | SEARCH_RELEASE))
            bench.fail(text("VERSION reads %08x, not release 2.1 with search range R%d", version, SEARCH_RELEASE));
        bench.write(SCRATCH, 0x5EC0DE01);
        if (bench.read(SCRATCH) != 0x5EC0DE01) bench.fail("SCRATCH does not hold its value");

        if (!bench.run_until([this] { return bench.sdram.initialized(); }, 400 * us))
            bench.fail("the SDRAM was not initialized within 400 us");
        bench.run_for(2 * us);
        const uint32_t status = bench.read(STATUS);
        if ((status & 0x1F) != 0x1F)
            bench.fail(text("STATUS %08x, expected the PLL locked and every clock present", status));
        debug_check(133800000, 0xC0FFEE00u ^ uint32_t(bench.now));

        if (program)
            for (int c = 0; c < 3; ++c) program_channel(c, true);
    }

    // a debug write lands at the address map of the specification and reads back
    void debug_check(uint32_t byte_address, uint32_t data) {
        bench.write(DEBUG_ADDRESS, byte_address);
        bench.write(DEBUG_WRITE_DATA, data);
        bench.write(DEBUG_COMMAND, 2);
        const unsigned column = byte_address >> 2 & 1023, bank = byte_address >> 12 & 3, row = byte_address >> 14;
        if (bench.sdram.peek(bank, row, column) != data)
            bench.fail(text("debug write of %08x to byte %u is not at bank %u row %u column %u", data, byte_address,
                            bank, row, column));
        bench.write(DEBUG_COMMAND, 1);
        const uint32_t back = bench.read(DEBUG_READ_DATA);
        if (back != data) bench.fail(text("debug read gives %08x, written %08x", back, data));
    }

    void program_channel(int c, bool enable_port) {
        bench.write(channel_register(c, PORT_FORMAT), uint32_t(height / 2) << 16 | uint32_t(width));
        bench.write(channel_register(c, LANE_CONTROL), 1);
        if (enable_port) bench.write(channel_register(c, PORT_CONTROL), 1);
    }

    void write_settings(int c, const paff::Settings& settings) {
        bench.write(channel_register(c, H_TAPS), taps_word(settings.h_taps));
        bench.write(channel_register(c, V_TAPS), taps_word(settings.v_taps));
        bench.write(channel_register(c, LAMBDA), settings.lambda);
        bench.write(channel_register(c, WEIGHTS), uint32_t(settings.w_field) << 16 | settings.w_frame);
        bench.write(channel_register(c, SETTINGS_COMMIT), 1);
        checker->commit(c, settings);
    }

    void start() {
        for (int n = 0; n < 3; ++n) bench.video[n].start();
    }

    // waits until the source of port n sends active line `line` of a field
    bool wait_line(int n, int field, int line, Time timeout) {
        const int target = bench.video[n].format.field_blank + line;
        return bench.run_until(
            [this, n, field, target] {
                return bench.video[n].running() && bench.video[n].field() == field && bench.video[n].line() == target;
            },
            timeout);
    }

    bool wait_records(int c, size_t count, Time timeout) {
        return bench.run_until([this, c, count] { return checker->records[c].size() >= count; }, timeout);
    }

    void finish(bool check_registers) {
        const Time limit = picture_period() * Time(bench.video[0].pictures + 4) + 3000 * us;
        bench.run_until([this] { return checker->all_done() || bench.failures.size() > 10; }, limit);
        bench.run_for(5 * us);
        checker->finish();
        if (check_registers) registers();
        for (int c = 0; c < 3; ++c) {
            printf("  channel %d: %zu records, %d field pair, last cycles %u\n", c, checker->records[c].size(),
                   int(std::count_if(checker->records[c].begin(), checker->records[c].end(),
                                     [](const DeviceRecord& r) { return r.field_pair; })),
                   checker->records[c].empty() ? 0 : checker->records[c].back().cycles);
            std::string analyzed;
            for (const MatchedRecord& entry : checker->matched[c])
                analyzed += text(" %d/%u/%u", entry.source, entry.picture_count, entry.missed);
            if (!analyzed.empty()) printf("    source/count/missed%s\n", analyzed.c_str());
        }
    }

    void registers() {
        for (int c = 0; c < 3; ++c) {
            const auto& records = checker->records[c];
            const uint32_t count = bench.read(channel_register(c, RECORD_COUNT));
            if (count != records.size())
                bench.fail(text("channel %d RECORD_COUNT %u, %zu records received", c, count, records.size()));
            const uint32_t missed = bench.read(channel_register(c, MISSED_TOTAL));
            if (missed != checker->missed_total[c])
                bench.fail(text("channel %d MISSED_TOTAL %u, records carry %llu", c, missed,
                                (unsigned long long)checker->missed_total[c]));
            if (!records.empty()) {
                const uint32_t cycles = bench.read(channel_register(c, LANE_CYCLES));
                if (cycles != records.back().cycles)
                    bench.fail(text("channel %d LANE_CYCLES %u, last record %u", c, cycles, records.back().cycles));
                const uint32_t settings = bench.read(channel_register(c, SETTINGS_STATUS));
                if (settings >> 16 != records.back().set_number)
                    bench.fail(text("channel %d active set %u, last record %u", c, settings >> 16,
                                    records.back().set_number));
            }
        }
    }

    void expect_events(int c, int code, int at_least) {
        int seen = 0;
        for (const auto& event : checker->events) seen += event[0] == c && event[1] == code;
        if (seen < at_least) bench.fail(text("channel %d: %d events of code %d, expected at least %d", c, seen, code,
                                             at_least));
    }

    void expect_first_invalid(int c, size_t from) {
        const auto& records = checker->records[c];
        if (records.size() <= from)
            bench.fail(text("channel %d: no record after the reset", c));
        else if (records[from].reference_valid)
            bench.fail(text("channel %d: first record after the reset has reference valid set", c));
    }

    // marks pictures of every port that started before `until` and are not yet recorded
    void may_lose_before(Time until) {
        for (int n = 0; n < 3; ++n)
            for (PortPicture& entry : bench.video[n].log)
                if (!entry.matched && entry.start < until) entry.may_be_lost = true;
    }

    // a reset command, and the next request sent right after its answer
    Answer reset(int mask) {
        const Answer answer = bench.access(true, RESET_COMMAND, uint32_t(mask));
        if (answer.status != 0) bench.fail(text("RESET_COMMAND %02x answered with status %u", mask, answer.status));
        return answer;
    }

    // After a core reset PORT_CONTROL is 0, and each port stops at its next
    // field-1 start. Completed pictures not yet recorded may be lost.
    void core_reset_seen() {
        checker->memory_or_core_reset(bench.now);
        checker->may_lose_completed(bench.now);
        for (int n = 0; n < 3; ++n) {
            bench.video[n].port_enabled = false;
            stops[n] = bench.video[n].disabled_starts;
        }
    }

    // each port is enabled again in field 2 of the first picture it skipped,
    // so its count starts again at 0
    void reprogram_after_core_reset() {
        checker->settings_reset();
        for (int c = 0; c < 3; ++c) program_channel(c, false);
        for (int c = 0; c < 3; ++c) {
            VideoSource& video = bench.video[c];
            if (!video.running()) continue;
            const int first = video.format.field_blank + 4, last = video.format.field_lines() - 4;
            const bool ready = bench.run_until(
                [&video, this, c, first, last] {
                    return !video.running() || (video.disabled_starts > stops[c] && video.field() == 1 &&
                                                video.line() >= first && video.line() < last);
                },
                5000 * us);
            if (!ready) bench.fail(text("port %d never reached field 2 of a skipped picture", c));
            bench.write(channel_register(c, PORT_CONTROL), 1);
            video.port_enabled = true;
            checker->new_epoch(c);
        }
    }

    Bench& bench;
    int width, height;
    PictureStore stores[3];
    std::unique_ptr<Checker> checker;
    int stops[3] = {};
};

// ring geometry and watchers

constexpr uint32_t SLOT_BYTES = 2073600;
constexpr int SLOTS = 21;

struct RingStatus {
    unsigned committed = 0;
    unsigned free = 0;
};

inline RingStatus ring_status(Bench& bench, int c) {
    const uint32_t value = bench.read(channel_register(c, RING_STATUS));
    return RingStatus{value & 0x1F, value >> 8 & 0x1F};
}

// capture writes and lane reads in the ring of channel 0, seen at the SDRAM pins
class RingWatch {
public:
    explicit RingWatch(Bench& bench) : bench_(bench) {
        bench.sdram.on_word = [this](bool write, uint32_t address, uint32_t value) {
            if (address >= SLOTS * SLOT_BYTES) return;
            const int slot = int(address / SLOT_BYTES);
            if (write) {
                // a new run starts at another slot or after the blanking between pictures
                if (writes.empty() || writes.back().slot != slot || bench_.now > last_write_ + 20 * us)
                    writes.push_back({bench_.now, slot});
                last_write_ = bench_.now;
                if (on_write) on_write(slot, address % SLOT_BYTES, value);
                return;
            }
            ++reads[slot];
            if (last_read_slot >= 0 && last_read_slot != slot) first_read_done[last_read_slot] = true;
            if (!first_read_done[slot]) first_read_end[slot] = bench_.now;
            last_read_slot = slot;
        };
    }
    ~RingWatch() { bench_.sdram.on_word = nullptr; }

    // the slot of the first capture write at or after a time
    int slot_written_after(Time when) const {
        for (const auto& entry : writes)
            if (entry.time >= when) return entry.slot;
        return -1;
    }

    struct WriteRun {
        Time time;
        int slot;
    };
    std::vector<WriteRun> writes;
    uint64_t reads[SLOTS] = {};
    Time first_read_end[SLOTS] = {};
    bool first_read_done[SLOTS] = {};
    int last_read_slot = -1;
    std::function<void(int slot, uint32_t offset, uint32_t value)> on_write;

private:
    Bench& bench_;
    Time last_write_ = 0;
};

inline uint32_t pixels_word(const PictureStore& store, int source, int width, uint32_t offset) {
    const uint8_t* row = store.row(source, int(offset / uint32_t(width)));
    const uint32_t column = offset % uint32_t(width);
    return uint32_t(row[column]) | uint32_t(row[column + 1]) << 8 | uint32_t(row[column + 2]) << 16 |
           uint32_t(row[column + 3]) << 24;
}

inline const PortPicture* started(Bench& bench, int n, int source) {
    for (const PortPicture& entry : bench.video[n].log)
        if (entry.source == source) return &entry;
    return nullptr;
}

inline bool wait_started(Bench& bench, int n, int source, Time timeout) {
    return bench.run_until([&bench, n, source] { return started(bench, n, source) != nullptr; }, timeout);
}

inline const MatchedRecord* first_record_after(Run& run, int c, Time when) {
    for (const MatchedRecord& record : run.checker->matched[c])
        if (record.time > when) return &record;
    return nullptr;
}

inline const PortPicture* counted(Bench& bench, int n, uint32_t count) {
    for (const PortPicture& entry : bench.video[n].log)
        if (entry.count == count) return &entry;
    return nullptr;
}

inline void expect_record(Bench& bench, const MatchedRecord* record, int source, uint32_t count, uint16_t missed,
                   const char* what) {
    if (!record)
        bench.fail(text("no record %s", what));
    else if (record->source != source || record->picture_count != count || record->missed != missed)
        bench.fail(text("record %s is source %d count %u missed %u, expected %d %u %u", what, record->source,
                        record->picture_count, record->missed, source, count, missed));
}

// a generator case file with the testbench's own keys, which the model's reader does not take
struct GeneratedCase {
    paff::CaseFile sequence;
    int range = 0;             // 2: the records are checked against the model at R2 on every build
    char decision[3] = {};     // per range 1 and 2: 'f' field pair or 'r' frame for every referenced picture
    bool clamp_first = false;  // R2 winners read rows that only R2 reaches, in the first band
    bool clamp_last = false;   // the same in the last band
};

GeneratedCase read_generated_case(const std::string& path);
void check_model_ranges(Bench& bench, const GeneratedCase& generated, const std::string& directory,
                        const std::vector<paff::AnalyzedPicture>& expected);
