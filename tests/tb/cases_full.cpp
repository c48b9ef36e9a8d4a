#include "harness.h"

#include <chrono>
#include <cstdio>
#include <sys/stat.h>

extern std::string case_directory;

namespace {

constexpr uint16_t BUS_CYCLES = 0x0008;
constexpr uint16_t BUS_DATA_CYCLES = 0x0009;
constexpr uint16_t BUS_WINDOW = 0x000A;
constexpr uint16_t LANE_STATUS = 0x0F;

// targets at a 50 MHz core
constexpr uint32_t LANE_BUDGET = 5000000;
constexpr uint32_t LANE_AIM = 4000000;
constexpr double EFFICIENCY_NEEDED = 0.568;
constexpr double EFFICIENCY_AIM = 0.617;

// a 1920 x 1080 picture takes a lane its search cycles and at least 2,167 more, by range
constexpr uint32_t LANE_FLOOR[3] = {0, 1764727, 2548087};

// bus windows of 10 ms, sampled on a 1 ms tick
constexpr uint32_t WINDOW_CYCLES = 1250000;
constexpr Time TICK = 1000 * us;
constexpr int TICKS_PER_WINDOW = 10;

Time frame_period(const VideoFormat& format) {
    return Time(double(format.frame_lines()) * format.line_length() * 1e6 / 74.25);
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset) {
    return uint32_t(bytes[offset]) | uint32_t(bytes[offset + 1]) << 8 | uint32_t(bytes[offset + 2]) << 16 |
           uint32_t(bytes[offset + 3]) << 24;
}

// An answer can wait behind a full-size record packet (0.55 ms on the link),
// so accesses made while records flow allow 1 ms instead of the host's 300 us.
constexpr Time RECORD_WAIT = 1000 * us;

uint32_t read_during_records(Bench& bench, uint16_t address) {
    const Answer answer = bench.access(false, address, 0, RECORD_WAIT);
    if (answer.status != 1 && answer.status != 0xFF)
        bench.fail(text("read of %04x answered with status %u", address, answer.status));
    return answer.data;
}

void write_during_records(Bench& bench, uint16_t address, uint32_t data) {
    const Answer answer = bench.access(true, address, data, RECORD_WAIT);
    if (answer.status != 0 && answer.status != 0xFF)
        bench.fail(text("write of %04x answered with status %u", address, answer.status));
}

double wall_seconds() {
    static const auto begin = std::chrono::steady_clock::now();
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
}

struct BusWindow {
    Time end = 0;
    uint32_t cycles = 0;
    uint32_t data = 0;
    double pins = 0;
    bool steady = false;
};

// A run at 1920 x 1080 with 1080i timing on all three ports. It keeps the
// bus windows, the ticks on which every source was sending, and the ring
// events, and prints each record and window as it arrives.
class FullRun {
public:
    FullRun(Bench& bench, int pictures) : bench(bench), run(bench, 1920, 1080, pictures) {
        for (int n = 0; n < 3; ++n) bench.video[n].format = interlaced_1080();
        bench.on_packet = [this](const DevicePacket& packet) { packet_seen(packet); };
        wall_seconds();
    }

    Time period() const { return frame_period(bench.video[0].format); }

    void start_measuring() {
        write_during_records(bench, BUS_WINDOW, WINDOW_CYCLES);
        words_ = bench.sdram.words_read + bench.sdram.words_written;
        next_tick_ = bench.now + TICK;
    }

    void start() {
        run.start();
        start_measuring();
    }

    // steps to `done` while sampling the bus and the sources on every tick
    bool watch(const std::function<bool()>& done, Time limit) {
        const Time end = bench.now + limit;
        while (bench.now < end) {
            const Time stop = std::min(next_tick_, end);
            if (bench.run_until(done, stop - bench.now)) return true;
            if (bench.failures.size() > 10) return false;
            if (bench.now >= next_tick_) tick();
        }
        return done();
    }

    bool sending_between(Time from, Time to) const {
        for (const auto& entry : ticks_)
            if (entry.first > from && entry.first <= to + TICK && !entry.second) return false;
        return !ticks_.empty() && ticks_.front().first <= from + TICK && ticks_.back().first >= to;
    }

    // lane cycles and record spacing of pictures analyzed while every port captured
    void lane_figures() {
        for (int c = 0; c < 3; ++c) {
            const auto& records = run.checker->records[c];
            uint64_t sum = 0;
            uint32_t lowest = ~0u, highest = 0;
            int counted = 0;
            for (const DeviceRecord& record : records) {
                const Time begin = record.time - Time(record.cycles) * 20 * ns;
                if (!sending_between(begin, record.time)) continue;
                ++counted;
                sum += record.cycles;
                lowest = std::min(lowest, record.cycles);
                highest = std::max(highest, record.cycles);
                if (record.cycles > LANE_BUDGET)
                    bench.fail(text("channel %d: picture count %u took %u lane cycles, above the %u of ten pictures "
                                    "per second", c, record.picture_count, record.cycles, LANE_BUDGET));
            }

            // back-to-back records: the next picture was committed before this record left
            double spacing = 0;
            int intervals = 0;
            for (size_t index = 1; index < records.size(); ++index) {
                const PortPicture* next = counted_picture(c, records[index].picture_count);
                if (!next || next->end >= records[index - 1].time) continue;
                if (!sending_between(records[index - 1].time, records[index].time)) continue;
                spacing += double(records[index].time - records[index - 1].time);
                ++intervals;
            }
            if (counted == 0) {
                bench.fail(text("channel %d: no picture was analyzed while all three ports captured", c));
                continue;
            }
            const double mean = double(sum) / counted;
            printf("  lane %d: %d of %zu records under full capture, lane cycles %u to %u, mean %.0f "
                   "(%.1f pictures/s at 50 MHz, aim %u)\n",
                   c, counted, records.size(), lowest, highest, mean, 50e6 / mean, LANE_AIM);
            if (intervals)
                printf("  lane %d: %d back-to-back record intervals, mean %.2f ms (%.1f pictures/s)\n", c, intervals,
                       spacing / intervals * 1e-9, intervals * 1e12 / spacing);
        }
    }

    // bus efficiency of the windows with every port capturing and every lane busy
    void bus_figures() {
        int steady = 0;
        double lowest = 1, sum = 0;
        for (const BusWindow& window : windows_) {
            if (!window.steady) continue;
            const double share = double(window.data) / window.cycles;
            ++steady;
            sum += share;
            lowest = std::min(lowest, share);
            // The tick windows are not the device's windows, so the two shares
            // can differ a little. bus_counters compares one window exactly.
            if (share > window.pins + 0.001 || share < window.pins - 0.01)
                bench.fail(text("bus window ending %.1f ms: BUS_DATA_CYCLES gives %.2f %%, the SDRAM pins %.2f %%",
                                double(window.end) * 1e-9, 100 * share, 100 * window.pins));
        }
        if (steady == 0) {
            bench.fail("no bus window with all ports capturing and all lanes busy");
            return;
        }
        const double mean = sum / steady;
        printf("  bus: %d steady windows of %u cycles, efficiency %.2f %% mean, %.2f %% lowest (needed %.1f %%, aim "
               "%.1f %%)\n",
               steady, WINDOW_CYCLES, 100 * mean, 100 * lowest, 100 * EFFICIENCY_NEEDED, 100 * EFFICIENCY_AIM);
        if (mean < EFFICIENCY_NEEDED)
            bench.fail(text("bus efficiency %.2f %% under full traffic, below the %.1f %% of ten pictures per second",
                            100 * mean, 100 * EFFICIENCY_NEEDED));
    }

    const PortPicture* counted_picture(int n, uint32_t count) const {
        for (const PortPicture& entry : bench.video[n].log)
            if (entry.count == count && entry.state == PortPicture::complete) return &entry;
        return nullptr;
    }

    Bench& bench;
    Run run;
    uint32_t paused_at[3] = {};
    uint32_t resumed_at[3] = {};
    Time paused_time[3] = {};
    Time resumed_time[3] = {};
    int pauses[3] = {};

private:
    void packet_seen(const DevicePacket& packet) {
        if (!packet.aborted && packet.type == 0x92 && packet.payload.size() == 6 && packet.payload[0] < 3) {
            const int c = packet.payload[0], code = packet.payload[1];
            const uint32_t count = get32(packet.payload, 2);
            printf("%.3f ms: channel %d event %d at picture count %u\n", double(bench.now) * 1e-9, c, code, count);
            if (code == 3 && !paused_at[c]) {
                paused_at[c] = count;
                paused_time[c] = bench.now;
                ++pauses[c];
            }

            // starts skipped while the ring was full carry no record
            if (code == 4 && paused_at[c] && !resumed_at[c]) {
                resumed_at[c] = count;
                resumed_time[c] = bench.now;
                for (PortPicture& entry : bench.video[c].log)
                    if (entry.count >= paused_at[c] && entry.count < count) entry.may_be_lost = true;
            }
        }
        run.checker->on_packet(packet);
        if (!packet.aborted && packet.type == 0x90) {
            for (int c = 0; c < 3; ++c) {
                if (run.checker->records[c].empty() || run.checker->records[c].back().time != packet.time) continue;
                const DeviceRecord& record = run.checker->records[c].back();
                printf("%.3f ms: channel %d record count %u missed %u cycles %u %s\n", double(bench.now) * 1e-9, c,
                       record.picture_count, record.missed, record.cycles, record.field_pair ? "field" : "frame");
            }
        }
        fflush(stdout);
    }

    void tick() {
        bool sending = true;
        for (int n = 0; n < 3; ++n) sending &= bench.video[n].sending();
        ticks_.push_back({bench.now, sending});
        next_tick_ += TICK;
        if (++tick_count_ % TICKS_PER_WINDOW) return;

        // pins over the last window, then the register pair
        const uint64_t words = bench.sdram.data_words;
        const double pins = double(words - words_) / WINDOW_CYCLES;
        words_ = words;
        const Time end = bench.now;
        bench.run_for(20 * us);
        const uint32_t data = read_during_records(bench, BUS_DATA_CYCLES);
        const uint32_t cycles = read_during_records(bench, BUS_CYCLES);
        if (read_during_records(bench, BUS_DATA_CYCLES) != data || cycles == 0) return;
        unsigned busy = 0;
        for (int c = 0; c < 3; ++c) busy |= (read_during_records(bench, channel_register(c, LANE_STATUS)) >> 1 & 1) << c;

        BusWindow window;
        window.end = end;
        window.cycles = cycles;
        window.data = data;
        window.pins = pins;
        window.steady = cycles == WINDOW_CYCLES && busy == 7 && busy_before_ == 7 &&
                        sending_between(end - TICKS_PER_WINDOW * TICK, end);
        windows_.push_back(window);
        busy_before_ = busy;
        printf("%.1f ms: bus %.2f %% (pins %.2f %%), lanes busy %u%u%u%s, %.0f s wall\n", double(end) * 1e-9,
               100.0 * data / cycles, 100 * pins, busy & 1, busy >> 1 & 1, busy >> 2 & 1,
               window.steady ? ", steady" : "", wall_seconds());
        fflush(stdout);
    }

    std::vector<std::pair<Time, bool>> ticks_;
    std::vector<BusWindow> windows_;
    Time next_tick_ = 0;
    uint64_t words_ = 0;
    uint64_t tick_count_ = 0;
    unsigned busy_before_ = 0;
};

// Rows -12 and Hp + 11 end the R2 window of the first and the last band. A
// used winner of band 0 at dy = -12, or at dyf = -6 in reference field 0,
// reads row -12. In the last band of a 1080-line picture the padding rows
// repeat the last row of each field, so dyf = +6 costs what dyf = +5 costs and
// dy = +9 to +12 what dy = +8 costs. The tie and the vector cost then keep every
// winner of that band at or below those offsets, whose rows end at Hp + 9, for
// any content. The last band is therefore searched again with the predictors at
// dy = +12 and dyf = +6, where the tie goes to the extreme offset, to show that
// the model's search reads row Hp + 11.
void check_edge_rows(Bench& bench, const GeneratedCase& generated, const std::string& directory,
                     const std::vector<paff::AnalyzedPicture>& expected) {
    if (!generated.clamp_first && !generated.clamp_last) return;
    const paff::CaseFile& sequence = generated.sequence;
    const paff::Ranges ranges = search_ranges(2);
    paff::Lane lane(0, ranges);
    int top_winners = 0, top_pictures = 0, deepest = -1, extreme = 0, last_row = 0;
    for (const paff::AnalyzedPicture& entry : expected) {
        const paff::Picture picture = paff::read_picture(directory, sequence, entry.source);
        const paff::Decimated reference = lane.reference();
        const paff::Record record = lane.analyze(picture, sequence.settings, entry.picture_count, entry.missed);
        if (!record.reference_valid) continue;
        const paff::Decimated current = paff::decimate(picture, sequence.settings);
        const int per_band = current.width / 8, last_band = current.height / 16 - 1;
        last_row = current.height + ranges.frame_y - 1;
        auto used = [](const paff::RegionDetail& detail, int k) { return detail.inter_cost[k] <= detail.intra_cost[k]; };

        // winners of the first band on row -12
        int top = 0;
        for (int rx = 0; rx < per_band; ++rx) {
            const paff::RegionDetail& region = record.regions[size_t(rx)];
            top += region.winner[0].dy == -ranges.frame_y && used(region, 0);
            for (int k = 2; k < 4; ++k)
                top += region.winner[k].dy == -ranges.field_y && region.winner[k].field == 0 && used(region, k);
        }
        top_winners += top;
        top_pictures += top > 0;

        // deepest row of a used winner in the last band, then the band with the predictors at the extremes
        std::array<paff::Vector, 4> predictors{};
        predictors[1].dy = ranges.frame_y;
        predictors[2].dy = predictors[3].dy = ranges.field_y;
        for (int rx = 0; rx < per_band; ++rx) {
            const paff::RegionDetail& region = record.regions[size_t(last_band * per_band + rx)];
            for (int k = 0; k < 2; ++k)
                if (used(region, k)) deepest = std::max(deepest, 16 * last_band + 8 * k + 7 + region.winner[k].dy);
            for (int k = 2; k < 4; ++k)
                if (used(region, k))
                    deepest = std::max(deepest, 2 * (8 * last_band + 7 + region.winner[k].dy) + region.winner[k].field);
            const paff::RegionDetail forced =
                paff::analyze_region(current, &reference, rx, last_band, ranges, sequence.settings.lambda, predictors);
            extreme += forced.winner[1].dy == ranges.frame_y;
            for (int k = 2; k < 4; ++k)
                extreme += forced.winner[k].dy == ranges.field_y && forced.winner[k].field == 1;
        }
    }
    printf("  model at R2: row -12 read by %d winners of the first band in %d pictures, used winners of the last "
           "band read rows up to %d, row %d read by %d blocks of the last band with the predictors at the extremes\n",
           top_winners, top_pictures, deepest, last_row, extreme);
    if (generated.clamp_first && top_winners == 0) bench.fail("no R2 winner of the first band reads row -12");
    if (generated.clamp_last && extreme == 0)
        bench.fail(text("the model's R2 search of the last band never wins on row %d", last_row));
}

// the edge row check on short cases: as committed, and with both clamp keys on a still scene
void edge_rows_plant(Bench& bench) {
    struct Plant {
        const char* name;
        bool planted;
        std::vector<const char*> findings;
    };
    const Plant plants[] = {
        {"r2_edges_256x64", false, {}},
        {"static_256x64", true, {"reads row -12", "never wins on row"}},
    };
    for (const Plant& plant : plants) {
        const std::string directory = case_directory + "/" + plant.name;
        const std::string case_path = std::string(TB_ROOT) + "/tests/cases/" + plant.name + ".case";
        struct stat info;
        if (stat((directory + "/analyzed.txt").c_str(), &info) != 0) {
            bench.fail(std::string("no generated case ") + plant.name + " in '" + case_directory + "'");
            continue;
        }
        GeneratedCase generated = read_generated_case(case_path);
        if (plant.planted) generated.clamp_first = generated.clamp_last = true;
        std::vector<std::string> kept;
        kept.swap(bench.failures);
        check_edge_rows(bench, generated, directory, paff::read_analyzed(directory));
        std::vector<std::string> found;
        found.swap(bench.failures);
        bench.failures = kept;
        if (!plant.planted)
            for (const std::string& failure : found) bench.fail(std::string(plant.name) + " as committed: " + failure);
        for (const char* finding : plant.findings) {
            const bool caught = std::any_of(found.begin(), found.end(), [finding](const std::string& failure) {
                return failure.find(finding) != std::string::npos;
            });
            if (!caught) bench.fail(std::string(plant.name) + ": the planted keys were not caught (" + finding + ")");
        }
    }
}

// The device's records of an R2-only case against the model at R1: each one with
// a reference must differ, which is what an R1 design would send.
void check_records_against_r1(Bench& bench, Run& run, const paff::Settings& settings) {
    for (int c = 0; c < 3; ++c) {
        const auto& records = run.checker->records[c];
        const auto& matched = run.checker->matched[c];
        if (records.size() != matched.size()) {
            bench.fail(text("channel %d: %zu records and %zu matched pictures, not compared with R1", c,
                            records.size(), matched.size()));
            continue;
        }
        paff::Lane lane(c, search_ranges(1));
        size_t referenced = 0, differing = 0, regions = 0;
        for (size_t index = 0; index < records.size(); ++index) {
            const DeviceRecord& device = records[index];
            const paff::Record model = lane.analyze(run.stores[c].at(matched[index].source), settings,
                                                    device.picture_count, device.missed);
            if (!device.reference_valid) continue;
            ++referenced;
            size_t different = 0;
            for (size_t n = 0; n < model.regions.size() && n < device.frame_cost.size(); ++n)
                different += device.frame_cost[n] != model.regions[n].frame_cost ||
                             device.field_cost[n] != model.regions[n].field_cost;
            regions += different;
            differing += different > 0;
            if (different == 0)
                bench.fail(text("channel %d: the record of picture count %u equals the model's at R1", c,
                                device.picture_count));
        }
        printf("  channel %d: %zu of %zu records with a reference differ from the model at R1, in %zu regions\n", c,
               differing, referenced, regions);
        if (referenced == 0) bench.fail(text("channel %d: no record with a reference to compare with R1", c));
    }
}

// a generated sequence at full size on all three ports, checked against its analyzed list
void full_sequence(Bench& bench, const std::string& name) {
    const std::string directory = case_directory + "/" + name;
    const std::string case_path = std::string(TB_ROOT) + "/tests/cases/" + name + ".case";
    struct stat info;
    if (stat((directory + "/analyzed.txt").c_str(), &info) != 0 || stat(case_path.c_str(), &info) != 0) {
        bench.fail("not run, no generated case " + name + " in '" + case_directory + "'");
        return;
    }
    const GeneratedCase generated = read_generated_case(case_path);
    const paff::CaseFile& sequence = generated.sequence;
    const std::vector<paff::AnalyzedPicture> expected = paff::read_analyzed(directory);
    if (sequence.width != 1920 || sequence.height != 1080) {
        bench.fail(text("%s is %d x %d, not full size", name.c_str(), sequence.width, sequence.height));
        return;
    }
    check_model_ranges(bench, generated, directory, expected);
    check_edge_rows(bench, generated, directory, expected);

    FullRun full(bench, sequence.pictures);
    Run& run = full.run;
    const int range = generated.range ? generated.range : SEARCH_RELEASE;
    if (generated.range) {
        run.checker->use_ranges(search_ranges(generated.range));
        if (generated.range != SEARCH_RELEASE)
            printf("  records checked against the model at R%d, the design is built for R%d\n", generated.range,
                   SEARCH_RELEASE);
    }
    for (int n = 0; n < 3; ++n)
        for (int k = 0; k < sequence.pictures; ++k) run.stores[n].add(paff::read_picture(directory, sequence, k));
    for (int n = 0; n < 3; ++n) {
        for (const paff::SourceEvent& event : sequence.events) {
            SourceEvent own;
            own.kind = SourceEvent::Kind(int(event.kind));
            own.picture = event.picture;
            own.field = event.field - 1;
            own.line = event.line;
            own.clock_stops = event.clock_stops;
            bench.video[n].events.push_back(own);
        }
    }
    run.bring_up(false);
    for (int c = 0; c < 3; ++c) {
        if (sequence.settings.set_number) run.write_settings(c, sequence.settings);
        run.program_channel(c, true);
    }
    full.start();

    // lanes slower than the ports fall behind by up to a lane time a picture
    const Time limit = full.period() * Time(sequence.pictures + 2) + Time(sequence.pictures + 2) * 100000 * us;
    if (!full.watch([&run] { return run.checker->all_done(); }, limit))
        bench.fail(text("not every picture was recorded within %.0f ms", double(limit) * 1e-9));
    run.finish(true);

    for (int c = 0; c < 3; ++c) {
        run.expect_events(c, 2, 1);
        if (full.pauses[c]) bench.fail(text("channel %d paused on a full ring", c));
        const auto& got = run.checker->matched[c];
        if (got.size() != expected.size())
            bench.fail(text("channel %d: %zu pictures analyzed, the case lists %zu", c, got.size(), expected.size()));
        for (size_t index = 0; index < std::min(got.size(), expected.size()); ++index) {
            if (got[index].source != expected[index].source ||
                got[index].picture_count != expected[index].picture_count ||
                got[index].missed != expected[index].missed) {
                bench.fail(text("channel %d: record %zu is source %d count %u missed %u, the case lists %d %u %u", c,
                                index, got[index].source, got[index].picture_count, got[index].missed,
                                expected[index].source, expected[index].picture_count, expected[index].missed));
                break;
            }
        }
        for (const DeviceRecord& record : run.checker->records[c])
            if (record.cycles < LANE_FLOOR[range])
                bench.fail(text("channel %d: picture count %u took %u lane cycles, below the %u of the R%d search", c,
                                record.picture_count, record.cycles, LANE_FLOOR[range], range));
    }
    if (generated.range == 2) check_records_against_r1(bench, run, sequence.settings);
    full.lane_figures();
    full.bus_figures();
}

// The lane of channel 0 is held while all three ports capture, so its ring
// fills in 21 pictures instead of the seconds a slower lane would take. The
// lanes of channels 1 and 2 run throughout and must lose nothing.
void full_ring(Bench& bench) {
    const int pictures = SLOTS + 6;
    FullRun full(bench, pictures);
    Run& run = full.run;
    Scene scene;
    scene.kind = "vertical";
    scene.speed = 3;
    run.scenes(scene, pictures);
    RingWatch ring(bench);
    run.bring_up();
    write_during_records(bench, channel_register(0, LANE_CONTROL), 0);
    full.start();

    // fill and pause
    const Time fill_limit = full.period() * Time(SLOTS + 3);
    if (!full.watch([&full] { return full.paused_at[0] != 0; }, fill_limit)) {
        bench.fail("capture of channel 0 never paused");
        return;
    }
    if (full.paused_at[0] != SLOTS)
        bench.fail(text("capture paused at picture count %u, expected %d", full.paused_at[0], SLOTS));
    const uint32_t port = read_during_records(bench, channel_register(0, PORT_STATUS));
    if (!(port & 8)) bench.fail(text("PORT_STATUS %08x does not show the pause", port));
    const uint32_t ring_value = read_during_records(bench, channel_register(0, RING_STATUS));
    const RingStatus status{ring_value & 0x1F, ring_value >> 8 & 0x1F};
    if (status.committed != SLOTS - 1 || status.free != 0)
        bench.fail(text("RING_STATUS while paused shows %u committed and %u free, expected %d and 0",
                        status.committed, status.free, SLOTS - 1));
    printf("  ring of channel 0 full: pause at count %u, %.1f ms, RING_STATUS %u committed %u free\n",
           full.paused_at[0], double(full.paused_time[0]) * 1e-9, status.committed, status.free);

    // drain and resume
    write_during_records(bench, channel_register(0, LANE_CONTROL), 1);
    const Time enabled = bench.now;
    if (!full.watch([&full] { return full.resumed_at[0] != 0; }, 6 * full.period())) {
        bench.fail("capture of channel 0 never resumed");
        return;
    }
    const Time freed = std::max(ring.first_read_end[0], ring.first_read_end[1]);
    const PortPicture* resumed = counted(bench, 0, full.resumed_at[0]);
    const PortPicture* before = counted(bench, 0, full.resumed_at[0] - 1);
    if (resumed && before && (resumed->start < freed || before->start > freed + 20 * us))
        bench.fail(text("capture resumed at the start at %.1f ms, the lane had read two slots at %.1f ms",
                        double(resumed->start) * 1e-9, double(freed) * 1e-9));
    printf("  lane 0 enabled at %.1f ms, two slots read at %.1f ms, resume at count %u, %.1f ms\n",
           double(enabled) * 1e-9, double(freed) * 1e-9, full.resumed_at[0], double(full.resumed_time[0]) * 1e-9);

    const Time limit = full.period() * Time(pictures + 2) + Time(pictures + 4) * 100000 * us;
    if (!full.watch([&run] { return run.checker->all_done(); }, limit))
        bench.fail(text("not every picture was recorded within %.0f ms", double(limit) * 1e-9));
    run.finish(true);

    // the gap is marked in the first record after the resume
    const uint32_t gap = full.resumed_at[0] - SLOTS;
    bool found = false;
    for (const MatchedRecord& record : run.checker->matched[0]) {
        if (record.picture_count != full.resumed_at[0]) continue;
        found = true;
        if (record.missed != gap)
            bench.fail(text("the first record after the resume says %u missed, expected %u", record.missed, gap));
    }
    if (!found) bench.fail(text("no record of the resumed picture count %u", full.resumed_at[0]));
    for (int slot = 0; slot < SLOTS; ++slot)
        if (ring.reads[slot] == 0) bench.fail(text("slot %d of channel 0 was never read", slot));
    for (int c = 1; c < 3; ++c) {
        if (full.pauses[c]) bench.fail(text("channel %d paused, its lane ran throughout", c));
        for (const MatchedRecord& record : run.checker->matched[c])
            if (record.missed) bench.fail(text("channel %d lost %u pictures before count %u", c, record.missed,
                                               record.picture_count));
    }
    printf("  ring: %u pictures skipped while full, marked as missed %u in the record of count %u\n", gap, gap,
           full.resumed_at[0]);
    full.lane_figures();
    full.bus_figures();
}

// The 1080i source is measured at its pins against SMPTE 274M. The same
// measurement of a source with the short formats' field layout must fail.
struct TimingProblem {
    std::vector<std::string> problems;
    void expect(bool good, const std::string& what) {
        if (!good && problems.size() < 20) problems.push_back(what);
    }
};

TimingProblem measure_1080i(const VideoFormat& format) {
    TimingProblem result;
    VideoSource source;
    source.format = format;
    source.pictures = 3;
    std::vector<uint8_t> line(1920);
    int current_row = -1, current_picture = -1;
    source.row = [&](int picture, int row) {
        if (row != current_row || picture != current_picture)
            for (int column = 0; column < 1920; ++column) line[size_t(column)] = uint8_t(picture * 7 + row * 3 + column);
        current_row = row;
        current_picture = picture;
        return line.data();
    };
    source.start();

    VideoPins pins, last;
    uint64_t clock = 0, hsync_rise = 0, vsync_rise = 0, de_rise = 0;
    uint64_t field1_rise = 0;
    bool have_hsync = false, have_vsync = false, have_field1 = false;
    int de_lines = 0, field = -1, row_in_field = 0;
    std::vector<uint64_t> field1_starts;
    for (; !source.done() && clock < 8000000; ++clock) {
        source.fall(Time(clock) * 13468, pins);
        if (pins.hsync && !last.hsync) {
            if (have_hsync) result.expect(clock - hsync_rise == 2200, text("line of %llu clocks at clock %llu",
                                                                          (unsigned long long)(clock - hsync_rise),
                                                                          (unsigned long long)clock));
            hsync_rise = clock;
            have_hsync = true;
        }
        if (!pins.hsync && last.hsync)
            result.expect(clock - hsync_rise == 44, text("HSYNC of %llu clocks", (unsigned long long)(clock - hsync_rise)));
        if (pins.vsync && !last.vsync) {
            const uint64_t offset = clock - hsync_rise;
            const bool second = offset == 1100;
            result.expect(offset == 0 || second, text("VSYNC rises %llu clocks into a line", (unsigned long long)offset));
            if (have_vsync)
                result.expect(clock - vsync_rise == 1237500, text("fields %llu clocks apart at clock %llu",
                                                                   (unsigned long long)(clock - vsync_rise),
                                                                   (unsigned long long)clock));
            if (field >= 0) result.expect(de_lines == 540, text("field of %d active lines", de_lines));
            if (!second) {
                if (have_field1) result.expect(clock - field1_rise == 2475000, "frame is not 1,125 lines of 2,200");
                field1_rise = clock;
                have_field1 = true;
                field1_starts.push_back(clock);
            }
            result.expect(second ? field == 0 : field != 0, "fields do not alternate");
            field = second ? 1 : 0;
            de_lines = 0;
            row_in_field = 0;
            vsync_rise = clock;
            have_vsync = true;
        }
        if (!pins.vsync && last.vsync)
            result.expect(clock - vsync_rise == 11000, text("VSYNC of %llu clocks", (unsigned long long)(clock - vsync_rise)));
        if (pins.de && !last.de) {
            de_rise = clock;
            result.expect(clock - hsync_rise == 192, text("DE starts %llu clocks after HSYNC",
                                                          (unsigned long long)(clock - hsync_rise)));
            // first active line 20 lines after the field's first line
            if (de_lines == 0 && field >= 0) {
                const uint64_t lines = (clock - vsync_rise + (field ? 1100 : 0)) / 2200;
                result.expect(lines == uint64_t(field ? 21 : 20),
                              text("field %d: first active line %llu lines after its VSYNC", field + 1,
                                   (unsigned long long)lines));
            }
            result.expect(current_row == 2 * row_in_field + field,
                          text("field %d line %d carries frame row %d", field + 1, row_in_field, current_row));
            result.expect((pins.y >> 2) == line[0], text("field %d line %d starts with luma %u, not %u", field + 1,
                                                         row_in_field, unsigned(pins.y >> 2), unsigned(line[0])));
            ++de_lines;
            ++row_in_field;
        }
        if (!pins.de && last.de) result.expect(clock - de_rise == 1920, "DE run is not 1,920 clocks");
        last = pins;
    }
    result.expect(field1_starts.size() == 3, text("%zu pictures sent, expected 3", field1_starts.size()));
    int complete = 0;
    for (const PortPicture& entry : source.log) complete += entry.state == PortPicture::complete;
    result.expect(complete == 3, text("the port view holds %d whole pictures, expected 3", complete));
    return result;
}

void video_1080i(Bench& bench) {
    const TimingProblem good = measure_1080i(interlaced_1080());
    for (const std::string& problem : good.problems) bench.fail("1080i source: " + problem);

    // the short formats' layout: both fields the same length, field-2 VSYNC late
    VideoFormat planted = interlaced_1080();
    planted.field_tail[0] = 2;
    planted.field_tail[1] = 3;
    planted.early_field2_vsync = false;
    const TimingProblem bad = measure_1080i(planted);
    if (bad.problems.empty())
        bench.fail("the 1080i measurement passed a source with the field-2 VSYNC a line late");
    else
        printf("  planted layout caught: %s\n", bad.problems.front().c_str());
    printf("  1080i source: 2,200 clocks a line, 1,125 lines, frame %.4f ms\n",
           double(frame_period(interlaced_1080())) * 1e-9);
}

CaseRegistration registrations[] = {
    Case{"self_video_1080i", true, {}, video_1080i},
    Case{"self_edge_rows", true, {}, edge_rows_plant},
    Case{"full_static", false, {}, [](Bench& bench) { full_sequence(bench, "static_1920x1080"); }},
    Case{"full_vertical", false, {}, [](Bench& bench) { full_sequence(bench, "vertical_1920x1080"); }},
    Case{"full_pan", false, {}, [](Bench& bench) { full_sequence(bench, "pan_1920x1080"); }},
    Case{"full_cut", false, {}, [](Bench& bench) { full_sequence(bench, "cut_1920x1080"); }},
    Case{"full_edges", false, {}, [](Bench& bench) { full_sequence(bench, "edges_1920x1080"); }},
    Case{"full_source", false, {}, [](Bench& bench) { full_sequence(bench, "source_1920x1080"); }},
    Case{"full_r2_diagonal", false, {}, [](Bench& bench) { full_sequence(bench, "r2_diagonal_1920x1080"); }},
    Case{"full_r2_edges", false, {}, [](Bench& bench) { full_sequence(bench, "r2_edges_1920x1080"); }},
    Case{"full_ring", false, {}, full_ring},
};

}  // namespace
