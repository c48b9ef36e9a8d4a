#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "Vpaff_search.h"
#include "paff_model.h"
#include "verilated.h"

#ifndef RANGE_FIELD_Y
#define RANGE_FIELD_Y 4
#endif

namespace {

struct Options {
    int width = 128;        // decimated columns
    int height = 32;        // decimated rows, a multiple of 16
    int pictures = 2;
    unsigned seed = 1;
    std::string content = "random";
    int lambda = 4;
    int stall = 20;         // percent of cycles each handshake is held off
    int latency = 30;       // longest read latency in cycles
    bool gaps = false;      // allow waits between regions
    long timeout = 4000000;
    bool verbose = false;
};

// reference content for one picture pair
struct Pair {
    paff::Decimated reference;
    paff::Decimated current;
};

paff::Decimated blank(int width, int height) {
    paff::Decimated picture;
    picture.width = width;
    picture.height = height;
    picture.pixels.assign(size_t(width) * height, 0);
    return picture;
}

uint8_t& pixel(paff::Decimated& picture, int row, int column) {
    return picture.pixels[size_t(row) * picture.width + column];
}

// corner cases of the vector cost at lambda 255, upper frame blocks only
constexpr int frame_range_y = 2 * RANGE_FIELD_Y;
constexpr int corner_distance = 8 + frame_range_y;  // distance of a range corner from (0, 0)
constexpr int far_band = 1;
constexpr int far_region = 2;
constexpr int near_band = 3;
constexpr int near_region = 10;

void fill_block(paff::Decimated& picture, int row, int column, uint8_t value) {
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) pixel(picture, row + i, column + j) = value;
}

// the test content: independent noise, textured pictures moved by a few
// rows and columns with each field moved on its own, flat pictures where every
// candidate ties, and smooth ramps where many do
Pair make_pair(const Options& options, int picture, std::mt19937& random) {
    Pair pair{blank(options.width, options.height), blank(options.width, options.height)};
    auto byte = [&]() { return uint8_t(random() & 0xff); };
    const int w = options.width;
    const int h = options.height;

    if (options.content == "random") {
        for (auto& p : pair.reference.pixels) p = byte();
        for (auto& p : pair.current.pixels) p = byte();
    } else if (options.content == "shifted") {
        for (auto& p : pair.reference.pixels) p = byte();
        // even pictures move up, odd pictures down, so both edges of the window are used
        std::uniform_int_distribution<int> shift(1, 4);
        int sign = picture % 2 ? 1 : -1;
        int sx = int(random() % 11) - 5;
        int top_shift = sign * shift(random);
        int bottom_shift = sign * shift(random);
        for (int y = 0; y < h; ++y)
            for (int x = 0; x < w; ++x) {
                int field = y & 1;
                int field_row = y / 2 + (field ? bottom_shift : top_shift);
                field_row = std::clamp(field_row, 0, h / 2 - 1);
                int column = std::clamp(x + sx + (y / 16) % 3 - 1, 0, w - 1);
                int value = pair.reference.at(2 * field_row + field, column) + int(random() % 5) - 2;
                pixel(pair.current, y, x) = uint8_t(std::clamp(value, 0, 255));
            }
    } else if (options.content == "flat") {
        uint8_t a = byte();
        uint8_t b = byte();
        std::fill(pair.reference.pixels.begin(), pair.reference.pixels.end(), a);
        std::fill(pair.current.pixels.begin(), pair.current.pixels.end(), picture % 2 ? a : b);
    } else if (options.content == "ramp") {
        for (int y = 0; y < h; ++y)
            for (int x = 0; x < w; ++x) {
                pixel(pair.reference, y, x) = uint8_t((x / 4 + 3 * (y / 8)) & 0xff);
                pixel(pair.current, y, x) = uint8_t(((x + 2) / 4 + 3 * ((y + 5) / 8)) & 0xff);
            }
    } else if (options.content == "extreme") {
        // the region before each case moves its U block to one corner of the range, so the case's
        // predictor is there, and the case's own block matches exactly only at the opposite corner
        int sign = picture % 2 ? -1 : 1;
        std::fill(pair.reference.pixels.begin(), pair.reference.pixels.end(), 168);
        std::fill(pair.current.pixels.begin(), pair.current.pixels.end(), 168);
        for (auto [band, region] : {std::pair{far_band, far_region}, std::pair{near_band, near_region}}) {
            int y = 16 * band;
            int x = 8 * region;
            fill_block(pair.current, y, x - 8, 255);
            fill_block(pair.reference, y + sign * frame_range_y, x - 8 + 8 * sign, 255);
            fill_block(pair.current, y, x, 0);
            fill_block(pair.reference, y - sign * frame_range_y, x - 8 * sign, 0);
        }

        // near case: the predictor's own candidate costs one lambda less than the far corner. Its
        // pixels stay darker than the background and far from 255, because with the corners mirrored
        // the region before reaches this block too.
        int y = 16 * near_band + sign * frame_range_y;
        int x = 8 * near_region + 8 * sign;
        int sad = 255 * (2 * corner_distance - 1);
        for (int index = 0; index < 64; ++index)
            pixel(pair.reference, y + index / 8, x + index % 8) = uint8_t(sad / 64 + (index < sad % 64));
    } else {
        std::fprintf(stderr, "tb_search: unknown content %s\n", options.content.c_str());
        std::exit(2);
    }
    return pair;
}

struct ReadBurst {
    uint32_t address;
    int words;
    int sent = 0;
    long ready_at;
};

class Bench {
public:
    Bench(const Options& options) : options_(options), random_(options.seed) {
        dut_ = std::make_unique<Vpaff_search>();
        ranges_.x = 8;
        ranges_.frame_y = 2 * RANGE_FIELD_Y;
        ranges_.field_y = RANGE_FIELD_Y;
    }

    int run() {
        reset();
        for (int picture = 0; picture < options_.pictures; ++picture) {
            if (!run_picture(picture)) return 1;
        }
        std::printf("tb_search: PASS %d regions compared in %d pictures of %d x %d, R%d, %s content, "
                    "%ld cycles\n",
                    compared_, options_.pictures, options_.width, options_.height,
                    RANGE_FIELD_Y == 4 ? 1 : 2, options_.content.c_str(), cycle_);
        return 0;
    }

private:
    bool chance() { return int(random_() % 100) >= options_.stall; }

    void tick() {
        Verilated::threadContextp()->timeInc(1);
        dut_->clk = 1;
        dut_->eval();
        Verilated::threadContextp()->timeInc(1);
        dut_->clk = 0;
        dut_->eval();
        ++cycle_;
    }

    void reset() {
        Verilated::threadContextp()->timeInc(1);
        dut_->clk = 0;
        dut_->rst_n = 0;
        dut_->start = 0;
        dut_->region_valid = 0;
        dut_->search_ready = 0;
        dut_->reference_read_request_ready = 0;
        dut_->reference_read_data_valid = 0;
        dut_->eval();
        for (int i = 0; i < 4; ++i) tick();
        dut_->rst_n = 1;
        tick();
    }

    bool fail(const char* what) {
        std::printf("tb_search: FAIL %s at cycle %ld\n", what, cycle_);
        return false;
    }

    // the reference in SDRAM, strips of four rows in chunks of 64 columns
    uint32_t memory_word(uint32_t address) const {
        uint32_t offset = address - base_;
        uint32_t burst = offset / 64;
        uint32_t in_burst = offset % 64;
        int chunks = options_.width / 64;
        int strip = int(burst) / chunks;
        int chunk = int(burst) % chunks;
        int row = 4 * strip + int(in_burst / 16);
        int column = 64 * chunk + 4 * int(in_burst % 16);
        uint32_t word = 0;
        for (int i = 0; i < 4; ++i) word |= uint32_t(pair_.reference.at(row, column + i)) << (8 * i);
        return word;
    }

    bool run_picture(int picture) {
        pair_ = make_pair(options_, picture, random_);
        base_ = 0x40000 * uint32_t(picture % 3) + 0x1000;
        const int regions_per_band = options_.width / 8;
        const int bands = options_.height / 16;
        const int total = regions_per_band * bands;
        const uint32_t words = uint32_t(options_.width) * options_.height / 4;

        // model results, predictors chained through the model's own winners
        std::vector<paff::RegionDetail> expected(total);
        for (int by = 0; by < bands; ++by) {
            std::array<paff::Vector, 4> predictors{};
            for (int rx = 0; rx < regions_per_band; ++rx) {
                expected[by * regions_per_band + rx] = paff::analyze_region(
                    pair_.current, &pair_.reference, rx, by, ranges_, uint8_t(options_.lambda), predictors);
                predictors = expected[by * regions_per_band + rx].winner;
            }
        }

        if (options_.content == "extreme" && !check_corners(expected, regions_per_band, picture)) return false;

        if (!dut_->idle) return fail("not idle before start");
        dut_->start = 1;
        dut_->regions_per_band = regions_per_band;
        dut_->bands = bands;
        dut_->reference_base = base_;
        dut_->lambda = options_.lambda;
        tick();
        dut_->start = 0;
        dut_->regions_per_band = 0;
        dut_->bands = 0;
        dut_->lambda = 0;

        std::deque<ReadBurst> bursts;
        int region = 0;
        int beat = 0;
        int results = 0;
        bool seen_done = false;
        long start_cycle = cycle_;
        long first_read = -1;
        long last_read = -1;
        long read_cycles = 0;

        while (!seen_done) {
            if (cycle_ - start_cycle > options_.timeout) return fail("time-out");

            // drive
            dut_->reference_read_request_ready = chance();
            ReadBurst* open = nullptr;
            for (auto& burst : bursts)
                if (burst.sent < burst.words) { open = &burst; break; }
            bool data_valid = open && cycle_ >= open->ready_at && (dut_->reference_read_data_valid || chance());
            dut_->reference_read_data_valid = data_valid;
            if (data_valid) dut_->reference_read_data = memory_word(open->address + open->sent);

            bool region_valid = region < total && (dut_->region_valid || chance());
            dut_->region_valid = region_valid;
            if (region_valid) {
                int rx = region % regions_per_band;
                int by = region / regions_per_band;
                uint64_t row = 0;
                for (int j = 0; j < 8; ++j)
                    row |= uint64_t(pair_.current.at(16 * by + beat, 8 * rx + j)) << (8 * j);
                dut_->region_row = row;
                dut_->region_first = beat == 0;
                dut_->region_last = beat == 15;
                dut_->region_x = rx;
                dut_->region_y = by;
                dut_->region_final = region == total - 1;
            }
            dut_->search_ready = chance();
            dut_->eval();

            // sample handshakes before the edge
            bool request = dut_->reference_read_request_valid && dut_->reference_read_request_ready;
            uint32_t request_address = dut_->reference_read_address;
            int request_words = dut_->reference_read_words;
            bool word = data_valid && dut_->reference_read_data_ready;
            bool region_beat = region_valid && dut_->region_ready;
            bool result = dut_->search_valid && dut_->search_ready;
            uint64_t cost = dut_->search_cost;
            uint64_t vector = dut_->search_vector;
            bool done = dut_->done;
            if (dut_->trace_state & 0x08) {
                if (first_read < 0) first_read = cycle_;
                last_read = cycle_;
                ++read_cycles;
            }

            tick();

            if (request) {
                if (request_words != 64 || request_address % 64 != 0 || request_address < base_ ||
                    request_address + 64 > base_ + words)
                    return fail("read request outside the reference buffer");
                int latency = 4 + int(random_() % std::max(1, options_.latency));
                bursts.push_back({request_address, request_words, 0, cycle_ + latency});
            }
            if (word) {
                ++open->sent;
                if (bursts.front().sent == bursts.front().words) bursts.pop_front();
            }
            if (region_beat) {
                if (++beat == 16) {
                    beat = 0;
                    ++region;
                }
            }
            if (result) {
                if (results >= total) return fail("result beyond the picture");
                if (!check(expected[results], results, regions_per_band, cost, vector)) return false;
                ++results;
                ++compared_;
            }
            if (done) {
                if (results != total) return fail("done before the last result");
                seen_done = true;
            }
        }
        for (int i = 0; i < 3; ++i) tick();
        if (!dut_->idle) return fail("not idle after done");
        if (!bursts.empty()) return fail("read bursts left open");
        long cycles = cycle_ - start_cycle;
        long search = long(total) * 48 * (2 * RANGE_FIELD_Y + 1);
        long waits = last_read - first_read + 1 - read_cycles;
        std::printf("tb_search: picture %d, %d regions, %ld cycles, %ld reading the window, first read at %ld, "
                    "%ld waits between regions\n",
                    picture, total, cycles, read_cycles, first_read - start_cycle, waits);
        if (read_cycles != search) return fail("window read cycles differ from the search order");
        if (waits != 0 && !options_.gaps) return fail("regions waited although every input kept up");
        return true;
    }

    // the model must see the corner cases as built, or the device comparison proves nothing about them
    bool check_corners(const std::vector<paff::RegionDetail>& expected, int regions_per_band, int picture) {
        int sign = picture % 2 ? -1 : 1;
        int dx = 8 * sign;
        int dy = frame_range_y * sign;
        struct Want {
            int band, region, dx, dy, cost;
        };
        const Want wants[4] = {
            {far_band, far_region - 1, dx, dy, 255 * corner_distance},
            {far_band, far_region, -dx, -dy, 255 * 2 * corner_distance},
            {near_band, near_region - 1, dx, dy, 255 * corner_distance},
            {near_band, near_region, dx, dy, 255 * (2 * corner_distance - 1)},
        };
        for (const Want& want : wants) {
            const paff::RegionDetail& model = expected[want.band * regions_per_band + want.region];
            if (model.winner[0].dx != want.dx || model.winner[0].dy != want.dy || model.inter_cost[0] != want.cost) {
                std::printf("tb_search: region (%d, %d) U: model %u (%d, %d), content built for %d (%d, %d)\n",
                            want.region, want.band, unsigned(model.inter_cost[0]), model.winner[0].dx,
                            model.winner[0].dy, want.cost, want.dx, want.dy);
                return fail("corner content misses its case in the model");
            }
        }
        std::printf("tb_search: picture %d corners, U of (%d, %d) takes (%d, %d) at distance %d and cost %d, "
                    "U of (%d, %d) keeps (%d, %d) at cost %d against %d at (%d, %d)\n",
                    picture, far_region, far_band, -dx, -dy, 2 * corner_distance, 255 * 2 * corner_distance, near_region, near_band,
                    dx, dy, 255 * (2 * corner_distance - 1), 255 * 2 * corner_distance, -dx, -dy);
        return true;
    }

    bool check(const paff::RegionDetail& model, int index, int regions_per_band, uint64_t cost, uint64_t vector) {
        static const char* names[4] = {"U", "L", "T", "B"};
        bool good = true;
        for (int block = 0; block < 4; ++block) {
            unsigned got_cost = unsigned(cost >> (16 * block)) & 0xffff;
            unsigned packed = unsigned(vector >> (16 * block)) & 0xffff;
            int dx = int(packed & 0x3f);
            int dy = int((packed >> 6) & 0x3f);
            dx = dx >= 32 ? dx - 64 : dx;
            dy = dy >= 32 ? dy - 64 : dy;
            int field = int((packed >> 12) & 1);
            const paff::Vector& want = model.winner[block];
            bool same = got_cost == model.inter_cost[block] && dx == want.dx && dy == want.dy &&
                        field == want.field && (packed >> 13) == 0;
            if (!same || options_.verbose) {
                std::printf("tb_search: region (%d, %d) %s: cost %u vector (%d, %d, %d), model %u (%d, %d, %d)\n",
                            index % regions_per_band, index / regions_per_band, names[block], got_cost, dx, dy,
                            field, unsigned(model.inter_cost[block]), want.dx, want.dy, want.field);
            }
            good = good && same;
        }
        if (!good) return fail("result differs from the model");
        return true;
    }

    Options options_;
    std::mt19937 random_;
    std::unique_ptr<Vpaff_search> dut_;
    paff::Ranges ranges_;
    Pair pair_;
    uint32_t base_ = 0;
    long cycle_ = 0;
    int compared_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string name = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "tb_search: %s needs a value\n", name.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (name == "--width") options.width = std::stoi(value());
        else if (name == "--height") options.height = std::stoi(value());
        else if (name == "--pictures") options.pictures = std::stoi(value());
        else if (name == "--seed") options.seed = unsigned(std::stoul(value()));
        else if (name == "--content") options.content = value();
        else if (name == "--lambda") options.lambda = std::stoi(value());
        else if (name == "--stall") options.stall = std::stoi(value());
        else if (name == "--latency") options.latency = std::stoi(value());
        else if (name == "--verbose") options.verbose = true;
        else if (name == "--gaps") options.gaps = true;
        else if (name.rfind("+verilator", 0) == 0) continue;
        else {
            std::fprintf(stderr, "tb_search: unknown option %s\n", name.c_str());
            return 2;
        }
    }
    if (options.width % 64 || options.width < 128 || options.height % 16 || options.height < 32) {
        std::fprintf(stderr, "tb_search: picture must be at least 128 x 32 in steps of 64 x 16\n");
        return 2;
    }
    if (options.content == "extreme" && (options.height < 80 || options.lambda != 255)) {
        std::fprintf(stderr, "tb_search: extreme content needs a height of 80 or more and lambda 255\n");
        return 2;
    }
    Bench bench(options);
    return bench.run();
}
