#include "Vpaff_lane.h"
#include "verilated.h"

#include "paff_model.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int channel = LANE_CHANNEL;
constexpr uint32_t slot_words = 2073600 / 4;
constexpr uint32_t decimated_base_words = 130636800 / 4;
constexpr uint32_t decimated_buffer_words = 522240 / 4;
constexpr uint64_t cycle_limit = 20000000;

std::mt19937 random_engine(1);
std::ofstream record_dump;

bool chance(int percent) { return int(random_engine() % 100) < percent; }

int failures = 0;
int checks = 0;

void check(bool condition, const std::string& what) {
    ++checks;
    if (!condition) {
        ++failures;
        if (failures < 20) std::printf("FAIL: %s\n", what.c_str());
    }
}

// test pictures

double noise(int x, int y, uint32_t seed) {
    uint32_t h = uint32_t(x) * 374761393u + uint32_t(y) * 668265263u + seed * 2246822519u;
    h = (h ^ (h >> 13)) * 1274126177u;
    return double((h ^ (h >> 16)) & 0xff) / 255.0 - 0.5;
}

double texture(double x, double y, uint32_t seed) {
    double value = 120 + 50 * std::sin(x * 0.19 + seed) * std::cos(y * 0.23 - seed)
                 + 35 * std::sin((x + 2 * y) * 0.061 + 0.5 * seed)
                 + 40 * noise(int(std::floor(x / 3)), int(std::floor(y / 3)), seed);
    return value;
}

// field 2 is sampled half a picture later than field 1
paff::Picture make_picture(int width, int height, uint32_t seed, double time, double dx, double dy) {
    paff::Picture picture;
    picture.width = width;
    picture.height = height;
    picture.luma.resize(size_t(width) * height);
    for (int r = 0; r < height; ++r) {
        double t = time + (r % 2 ? 0.5 : 0.0);
        for (int c = 0; c < width; ++c) {
            double value = texture(c - dx * t, r - dy * t, seed);
            picture.luma[size_t(r) * width + c] = uint8_t(std::lround(std::fmin(255, std::fmax(0, value))));
        }
    }
    return picture;
}

struct Step {
    paff::Picture picture;
    paff::Settings settings;
    uint32_t count = 0;
    uint16_t missed = 0;
    bool memory_reset = false;  // pulse the memory reset while this picture is analyzed
};

// one taken picture as the lane sees it
struct Taken {
    int step = 0;
    int slot = 0;
    paff::Decimated current;
    paff::Decimated reference;
    bool reference_valid = false;
    paff::Settings settings;
    std::optional<paff::Record> expected;
    int buffer = 0;
    bool cancelled = false;
};

std::vector<Taken> taken;
size_t search_picture = 0;
std::array<paff::Vector, 4> search_predictors{};
paff::Ranges ranges{8, LANE_RANGE_FRAME_Y, LANE_RANGE_FIELD_Y};

}  // namespace

extern "C" long long stub_search_cost(int rx, int by, int final_region) {
    while (search_picture < taken.size() && taken[search_picture].cancelled) ++search_picture;
    if (search_picture >= taken.size()) {
        check(false, "search stub called with no picture in progress");
        return 0;
    }
    Taken& picture = taken[search_picture];
    if (rx == 0) search_predictors = {};
    long long cost = 0;
    if (picture.reference_valid) {
        paff::RegionDetail detail = paff::analyze_region(picture.current, &picture.reference, rx, by, ranges,
                                                         picture.settings.lambda, search_predictors);
        search_predictors = detail.winner;
        for (int k = 0; k < 4; ++k) cost |= (long long)detail.inter_cost[k] << (16 * k);
    }
    if (final_region) ++search_picture;
    return cost;
}

namespace {

struct ReadBurst {
    uint32_t address;
    int words;
    uint64_t ready_cycle;
};

struct WriteBurst {
    uint32_t address;
    int words;
    int received = 0;
};

struct ReadPort {
    std::deque<ReadBurst> bursts;
    bool holding = false;
    uint32_t data = 0;
};

class Bench {
public:
    explicit Bench(std::vector<Step> steps) : steps_(std::move(steps)), memory_(1u << 25, 0xdeadbeef) {
        lane_ = std::make_unique<Vpaff_lane>();
    }

    void run() {
        reset();
        lane_->lane_enable = 1;
        while (cycle_ < cycle_limit) {
            if (next_record_ >= expected_records() && next_step_ >= steps_.size() && !lane_->busy
                && !lane_->record_ready && !mover_active_)
                break;
            cycle();
        }
        check(cycle_ < cycle_limit, "run finished before the cycle limit");
        check(next_record_ == expected_records(), "every expected record arrived (" + std::to_string(next_record_)
                                                      + " of " + std::to_string(expected_records()) + ")");
        std::printf("lane test: %zu pictures taken, %zu records, %llu cycles\n", taken.size(), next_record_,
                    (unsigned long long)cycle_);
    }

private:
    std::vector<Step> steps_;
    std::vector<uint32_t> memory_;
    std::unique_ptr<Vpaff_lane> lane_;
    paff::Lane model_{channel, ranges};
    uint64_t cycle_ = 0;
    size_t next_step_ = 0;
    size_t next_record_ = 0;
    int next_slot_ = 0;
    int write_buffer_ = 0;
    bool offering_ = false;
    ReadPort full_;
    ReadPort reference_;
    std::deque<WriteBurst> writes_;
    std::deque<uint64_t> done_cycles_;
    bool mover_active_ = false;
    int mover_words_ = 0;
    int mover_read_ = 0;
    std::vector<uint8_t> record_bytes_;
    int memory_reset_cycles_ = 0;
    bool busy_before_ = false;
    uint16_t set_number_ = 0;
    paff::Settings pending_;
    int release_pending_slot_ = -1;
    uint32_t full_words_open_ = 0;
    std::deque<uint32_t> last_cycles_seen_;

    size_t expected_records() const {
        size_t n = 0;
        for (const Step& step : steps_)
            if (!step.memory_reset) ++n;
        return n;
    }

    // The reset falls after the first evaluation, so the asynchronous resets
    // act before any clock edge, as they do in silicon. Registers start at
    // random values, and a reset held low from power-up would leave the search
    // stub's reset synchronizer random at the first edge.
    void reset() {
        lane_->rst_n = 1;
        Verilated::threadContextp()->timeInc(1);
        lane_->clk = 0;
        lane_->eval();
        lane_->rst_n = 0;
        for (int edge = 0; edge < 4; ++edge) {
            Verilated::threadContextp()->timeInc(1);
            lane_->clk = 0;
            lane_->eval();
            Verilated::threadContextp()->timeInc(1);
            lane_->clk = 1;
            lane_->eval();
        }
        Verilated::threadContextp()->timeInc(1);
        lane_->clk = 0;
        lane_->eval();
        lane_->rst_n = 1;
        lane_->eval();
    }

    void write_picture(int slot, const paff::Picture& picture) {
        uint32_t base = uint32_t(21 * channel + slot) * slot_words;
        for (size_t i = 0; i < picture.luma.size() / 4; ++i)
            memory_[base + i] = uint32_t(picture.luma[4 * i]) | uint32_t(picture.luma[4 * i + 1]) << 8
                                | uint32_t(picture.luma[4 * i + 2]) << 16 | uint32_t(picture.luma[4 * i + 3]) << 24;
    }

    void set_pending(const paff::Settings& settings) {
        auto pack = [](const std::array<int8_t, 4>& taps) {
            uint32_t value = 0;
            for (int k = 0; k < 4; ++k) value |= uint32_t(uint8_t(taps[k])) << (8 * k);
            return value;
        };
        lane_->pending_h_taps = pack(settings.h_taps);
        lane_->pending_v_taps = pack(settings.v_taps);
        lane_->pending_lambda = settings.lambda;
        lane_->pending_weights = uint32_t(settings.w_frame) | uint32_t(settings.w_field) << 16;
        lane_->pending_set_number = settings.set_number;
    }

    void drive_read_port(ReadPort& port, uint8_t& data_valid, uint32_t& data, uint8_t& request_ready) {
        request_ready = memory_reset_cycles_ == 0 && chance(70);
        if (memory_reset_cycles_ > 0) {
            data_valid = 0;
            return;
        }
        if (!port.holding && !port.bursts.empty() && port.bursts.front().ready_cycle <= cycle_ && chance(75)) {
            port.holding = true;
            port.data = memory_[port.bursts.front().address];
        }
        data_valid = port.holding;
        data = port.data;
    }

    void advance_read_port(ReadPort& port, bool request_fire, uint32_t address, int words, bool data_fire) {
        if (data_fire) {
            port.holding = false;
            ReadBurst& burst = port.bursts.front();
            ++burst.address;
            if (--burst.words == 0) port.bursts.pop_front();
        }
        if (request_fire) port.bursts.push_back({address, words, cycle_ + 8 + random_engine() % 24});
    }

    void cycle() {
        Vpaff_lane& lane = *lane_;

        // picture offer
        if (!offering_ && next_step_ < steps_.size() && memory_reset_cycles_ == 0 && chance(50)) {
            Step& step = steps_[next_step_];
            write_picture(next_slot_, step.picture);
            set_pending(step.settings);
            offering_ = true;
        }
        lane.picture_valid = offering_;
        if (offering_) {
            const Step& step = steps_[next_step_];
            lane.picture_slot = next_slot_;
            lane.picture_count = step.count;
            lane.picture_missed = step.missed;
            lane.picture_width = step.picture.width;
            lane.picture_height = step.picture.height;
        }
        lane.release_ready = chance(60);

        // memory requesters
        lane.memory_in_reset = memory_reset_cycles_ > 0;
        drive_read_port(full_, lane.full_read_data_valid, lane.full_read_data, lane.full_read_request_ready);
        drive_read_port(reference_, lane.reference_read_data_valid, lane.reference_read_data,
                        lane.reference_read_request_ready);
        lane.decimated_write_request_ready = memory_reset_cycles_ == 0 && chance(70);
        lane.decimated_write_data_ready = memory_reset_cycles_ == 0 && !writes_.empty() && chance(80);
        lane.decimated_write_done = memory_reset_cycles_ == 0 && !done_cycles_.empty()
                                    && done_cycles_.front() <= cycle_;

        // result mover
        lane.record_start = 0;
        lane.record_read = 0;
        if (!mover_active_ && lane.record_ready && chance(30)) {
            lane.record_start = 1;
            mover_active_ = true;
            mover_words_ = lane.record_words;
            mover_read_ = 0;
            record_bytes_.clear();
        } else if (mover_active_ && mover_read_ < mover_words_ && chance(60)) {
            lane.record_read = 1;
        }

        Verilated::threadContextp()->timeInc(1);
        lane.clk = 0;
        lane.eval();

        // transfers of this cycle
        bool picture_fire = lane.picture_valid && lane.picture_ready;
        bool release_fire = lane.release_valid && lane.release_ready;
        bool full_request = lane.full_read_request_valid && lane.full_read_request_ready;
        bool full_data = lane.full_read_data_valid && lane.full_read_data_ready;
        bool reference_request = lane.reference_read_request_valid && lane.reference_read_request_ready;
        bool reference_data = lane.reference_read_data_valid && lane.reference_read_data_ready;
        bool write_request = lane.decimated_write_request_valid && lane.decimated_write_request_ready;
        bool write_data = lane.decimated_write_data_valid && lane.decimated_write_data_ready;
        uint32_t full_address = lane.full_read_address;
        int full_words = lane.full_read_words;
        uint32_t reference_address = lane.reference_read_address;
        int reference_words = lane.reference_read_words;
        uint32_t write_address = lane.decimated_write_address;
        int write_words = lane.decimated_write_words;
        uint32_t write_word = lane.decimated_write_data;
        int release_slot = lane.release_slot;
        bool reading = lane.record_read;
        bool done_pulse = lane.decimated_write_done;

        Verilated::threadContextp()->timeInc(1);
        lane.clk = 1;
        lane.eval();
        ++cycle_;

        // record word, valid in the cycle after its read
        if (reading) {
            uint32_t word = lane.record_data;
            ++mover_read_;
            for (int k = 0; k < 4; ++k) record_bytes_.push_back(uint8_t(word >> (8 * k)));
            if (int(record_bytes_.size()) == 4 * mover_words_) finish_record();
        }

        if (picture_fire) take_picture();
        if (release_fire) {
            check(release_slot == release_pending_slot_, "released slot is the slot read");
            check(full_.bursts.empty(), "slot released after its last read data");
            release_pending_slot_ = -1;
        }

        if (full_request) full_words_open_ += full_words;
        if (full_data) --full_words_open_;
        advance_read_port(full_, full_request, full_address, full_words, full_data);
        advance_read_port(reference_, reference_request, reference_address, reference_words, reference_data);
        if (write_request) {
            check(write_words == 64 && write_address % 64 == 0, "decimated burst of 64 aligned words");
            writes_.push_back({write_address, write_words});
        }
        if (write_data) {
            WriteBurst& burst = writes_.front();
            memory_[burst.address + burst.received] = write_word;
            if (++burst.received == burst.words) {
                writes_.pop_front();
                uint64_t previous = done_cycles_.empty() ? cycle_ : done_cycles_.back();
                done_cycles_.push_back(std::max(previous + 1, cycle_ + 4 + random_engine() % 40));
            }
        }
        if (done_pulse) done_cycles_.pop_front();

        // memory reset in the middle of a picture
        if (memory_reset_cycles_ > 0) {
            if (--memory_reset_cycles_ == 0) {
                full_ = ReadPort{};
                reference_ = ReadPort{};
                writes_.clear();
                done_cycles_.clear();
            }
        } else if (!taken.empty() && steps_[taken.back().step].memory_reset && !taken.back().cancelled
                   && lane.busy && cycle_ % 997 == 0) {
            memory_reset_cycles_ = 40;
            taken.back().cancelled = true;
            model_.reset();
            write_buffer_ = 0;
            release_pending_slot_ = -1;
            full_ = ReadPort{};
            reference_ = ReadPort{};
            writes_.clear();
            done_cycles_.clear();
        }

        if (last_cycles_seen_.empty() || lane.last_cycles != last_cycles_seen_.back())
            last_cycles_seen_.push_back(lane.last_cycles);

        // picture written whole
        if (busy_before_ && !lane.busy && !taken.empty() && !taken.back().cancelled) check_decimated(taken.back());
        busy_before_ = lane.busy;
    }

    void take_picture() {
        Step& step = steps_[next_step_];
        Taken picture;
        picture.step = int(next_step_);
        picture.slot = next_slot_;
        picture.settings = step.settings;
        picture.current = paff::decimate(step.picture, step.settings);
        picture.reference_valid = model_.reference_valid() && size_matches(step.picture);
        if (picture.reference_valid) picture.reference = model_.reference();
        picture.buffer = write_buffer_;
        if (!step.memory_reset) {
            picture.expected = model_.analyze(step.picture, step.settings, step.count, step.missed);
            write_buffer_ ^= 1;
        }
        last_width_ = step.picture.width;
        last_height_ = step.picture.height;
        taken.push_back(std::move(picture));
        release_pending_slot_ = next_slot_;
        next_slot_ = (next_slot_ + 1) % 21;
        ++next_step_;
        offering_ = false;
    }

    int last_width_ = 0;
    int last_height_ = 0;
    bool size_matches(const paff::Picture& picture) const {
        return picture.width == last_width_ && picture.height == last_height_;
    }

    void check_decimated(const Taken& picture) {
        const paff::Decimated& expected = picture.current;
        uint32_t base = decimated_base_words + uint32_t(2 * channel + picture.buffer) * decimated_buffer_words;
        int mismatches = 0;
        for (int y = 0; y < expected.height; ++y)
            for (int x = 0; x < expected.width; ++x) {
                uint32_t byte = ((y / 4) * (expected.width / 64) + x / 64) * 256 + (y % 4) * 64 + x % 64;
                uint8_t got = uint8_t(memory_[base + byte / 4] >> (8 * (byte % 4)));
                if (got != expected.at(y, x) && mismatches++ < 5)
                    std::printf("  decimated (%d, %d): got %d, expected %d\n", y, x, got, expected.at(y, x));
            }
        check(mismatches == 0, "decimated picture of step " + std::to_string(picture.step) + " matches decimate ("
                                   + std::to_string(mismatches) + " pixels differ)");
    }

    void finish_record() {
        mover_active_ = false;
        size_t index = 0;
        size_t seen = 0;
        for (; index < taken.size(); ++index) {
            if (!taken[index].expected) continue;
            if (seen++ == next_record_) break;
        }
        if (index >= taken.size()) {
            check(false, "record arrived with no picture expecting it");
            return;
        }
        paff::Record expected = *taken[index].expected;
        paff::Record got;
        try {
            got = paff::Record::parse(record_bytes_);
        } catch (const std::exception& error) {
            std::string trailer;
            for (size_t i = record_bytes_.size() - 28; i < record_bytes_.size(); ++i)
                trailer += " " + std::to_string(record_bytes_[i]);
            check(false, std::string("record parses: ") + error.what() + ", trailer" + trailer);
            ++next_record_;
            return;
        }
        expected.cycles = got.cycles;
        std::vector<uint8_t> expected_bytes = expected.bytes();
        bool same = expected_bytes == record_bytes_;
        if (!same) {
            std::printf("  record of step %d: %zu bytes, expected %zu\n", taken[index].step, record_bytes_.size(),
                        expected_bytes.size());
            int shown = 0;
            for (size_t i = 0; i < std::min(expected_bytes.size(), record_bytes_.size()) && shown < 8; ++i)
                if (expected_bytes[i] != record_bytes_[i]) {
                    std::printf("  byte %zu: got %d, expected %d\n", i, record_bytes_[i], expected_bytes[i]);
                    ++shown;
                }
        }
        check(same, "record of step " + std::to_string(taken[index].step) + " matches the model (reference "
                        + (expected.reference_valid ? "valid" : "invalid") + ", decision "
                        + (expected.field_pair ? "field pair" : "frame") + ")");
        check(got.cycles > 0, "record carries a cycle count");

        // last_cycles must have shown the record's count, records arrive in picture order
        while (!last_cycles_seen_.empty() && last_cycles_seen_.front() != got.cycles) last_cycles_seen_.pop_front();
        check(!last_cycles_seen_.empty(), "last_cycles showed the record's count " + std::to_string(got.cycles));
        if (record_dump.is_open()) {
            for (uint8_t byte : record_bytes_) record_dump << std::hex << (byte >> 4) << (byte & 15);
            record_dump << "\n";
        }
        uint32_t search_cycles = uint32_t(got.regions.size()) * 48 * (2 * ranges.field_y + 1);
        std::printf("record %zu: %d x %d, %zu regions, %u lane cycles, %u search cycles (%.3f)\n", next_record_,
                    got.width, got.height, got.regions.size(), got.cycles, search_cycles,
                    double(got.cycles) / search_cycles);
        ++next_record_;
    }
};

std::vector<Step> scenario(bool full_size) {
    std::vector<Step> steps;
    uint32_t count = 0;
    auto add = [&](int width, int height, uint32_t seed, double time, double dx, double dy,
                   const paff::Settings& settings, bool memory_reset = false, uint16_t missed = 0) {
        Step step;
        step.picture = make_picture(width, height, seed, time, dx, dy);
        step.settings = settings;
        step.count = count++;
        step.missed = missed;
        step.memory_reset = memory_reset;
        steps.push_back(std::move(step));
    };

    paff::Settings reset_settings;
    if (full_size) {
        add(1920, 1080, 5, 0, 0, 0, reset_settings);
        add(1920, 1080, 5, 1, 4, 3, reset_settings);
        return steps;
    }

    paff::Settings other;
    other.h_taps = {4, 28, 28, 4};
    other.v_taps = {-4, 36, 36, -4};
    other.lambda = 9;
    other.w_frame = 300;
    other.w_field = 260;
    other.set_number = 1;

    // first picture, pan, vertical motion, new settings, scene cut
    add(256, 64, 3, 0, 0, 0, reset_settings);
    add(256, 64, 3, 1, 3, 0, reset_settings);
    add(256, 64, 3, 2, 1, 5, reset_settings);
    add(256, 64, 3, 3, 1, 5, other);
    add(256, 64, 11, 4, 0, 2, other, false, 2);

    // size change, then motion with padded bands
    add(384, 96, 5, 0, 0, 0, reset_settings);
    add(384, 96, 5, 1, -2, 3, reset_settings);
    add(384, 96, 5, 2, 2, -6, reset_settings);
    add(256, 72, 7, 0, 1, 1, reset_settings);
    add(256, 72, 7, 1, 1, 7, reset_settings);

    // memory reset while analyzing, then the next pictures start without reference
    add(256, 64, 9, 0, 0, 0, reset_settings);
    add(256, 64, 9, 1, 2, 2, reset_settings, true);
    add(256, 64, 9, 2, 2, 2, reset_settings);
    add(256, 64, 9, 3, 2, 2, reset_settings);
    return steps;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    bool full_size = false;
    for (int i = 1; i < argc; ++i) {
        std::string argument(argv[i]);
        if (argument.rfind("+seed=", 0) == 0) seed = uint32_t(std::stoul(argument.substr(6)));
        if (argument == "+full") full_size = true;
        if (argument.rfind("+records=", 0) == 0) record_dump.open(argument.substr(9));
    }
    random_engine.seed(seed);

    Bench bench(scenario(full_size));
    bench.run();
    std::printf("%d passed, %d failed\n", checks - failures, failures);
    return failures == 0 ? 0 : 1;
}
