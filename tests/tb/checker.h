#pragma once

#include "bench.h"
#include "paff_model.h"
#include "pictures.h"

#include <memory>
#include <vector>

// the search range of the design under test, from the build
#ifndef TB_SEARCH_RELEASE
#error "TB_SEARCH_RELEASE must name the design's search release (1 or 2)"
#endif
constexpr int SEARCH_RELEASE = TB_SEARCH_RELEASE;
static_assert(SEARCH_RELEASE == 1 || SEARCH_RELEASE == 2, "search release is 1 or 2");

constexpr paff::Ranges search_ranges(int release = SEARCH_RELEASE) {
    paff::Ranges ranges;
    ranges.field_y = release == 1 ? 4 : 6;
    ranges.frame_y = 2 * ranges.field_y;
    return ranges;
}

struct DeviceRecord {
    uint8_t channel = 0;
    bool field_pair = false;
    bool reference_valid = false;
    uint16_t set_number = 0;
    uint32_t picture_count = 0;
    uint16_t missed = 0;
    uint16_t width = 0;
    uint16_t height = 0;
    uint16_t regions = 0;
    uint32_t sum_frame = 0;
    uint32_t sum_field = 0;
    uint32_t cycles = 0;
    std::vector<uint16_t> frame_cost;
    std::vector<uint16_t> field_cost;
    Time time = 0;
};

bool parse_record(const std::vector<uint8_t>& payload, DeviceRecord& record, std::string& problem);

struct MatchedRecord {
    int source = 0;
    uint32_t picture_count = 0;
    uint16_t missed = 0;
    bool reference_valid = false;
    bool field_pair = false;
    Time time = 0;
};

class Checker {
public:
    Checker(Bench& bench, const PictureStore* stores[3]);

    // before the first record only
    void use_ranges(const paff::Ranges& ranges);
    void on_packet(const DevicePacket& packet);
    void memory_or_core_reset(Time when);
    void rings_emptied();
    void skip_started_before(int channel, Time when);
    void may_lose_completed(Time before);
    void new_epoch(int channel) { channels_[size_t(channel)].continuity = false; }
    void commit(int channel, const paff::Settings& settings);
    void settings_reset();
    bool all_done() const;
    void finish();

    std::vector<MatchedRecord> matched[3];
    std::vector<DeviceRecord> records[3];
    std::vector<std::vector<uint8_t>> events;
    uint64_t missed_total[3] = {};
    uint64_t mismatches = 0;
    bool paused[3] = {};

private:
    struct Channel {
        std::unique_ptr<paff::Lane> lane;
        std::vector<paff::Settings> sets;
        std::vector<paff::Settings> previous_sets;
        size_t next_entry = 0;
        bool continuity = true;
        bool reset_pending = false;
        Time reset_time = 0;
    };
    void check_record(const DeviceRecord& record);
    Bench& bench_;
    const PictureStore* stores_[3];
    Channel channels_[3];
};
