#pragma once

#include "harness.h"

#include <array>
#include <deque>

constexpr uint16_t TRACE_CONTROL = 0x0200;
constexpr uint16_t TRACE_POSITION = 0x0201;
constexpr uint16_t TRACE_MATCH = 0x0202;
constexpr uint16_t TRACE_STATUS = 0x0203;

constexpr unsigned TRACE_DEPTH = 6144;
constexpr unsigned TRACE_ARMED = 1, TRACE_TRIGGERED = 2, TRACE_FULL = 4, TRACE_UPLOADING = 8;
constexpr int TRIGGER_AT_ONCE = 0, TRIGGER_PICTURE_START = 1, TRIGGER_SOURCE_LOSS = 2, TRIGGER_REGION = 3;

// search steps of one region, 2 (2 RANGE_FIELD_Y + 1)
constexpr unsigned SEARCH_STEPS = unsigned(2 * (2 * search_ranges().field_y + 1));

struct TraceSample {
    std::array<uint8_t, 9> bytes{};

    unsigned bits(int low, int width) const {
        unsigned value = 0;
        for (int bit = 0; bit < width; ++bit)
            value |= unsigned(bytes[size_t((low + bit) / 8)] >> ((low + bit) % 8) & 1) << bit;
        return value;
    }
    unsigned region() const { return bits(0, 12); }
    unsigned step() const { return bits(12, 6); }
    unsigned cost() const { return bits(38, 16); }
    unsigned slot() const { return bits(54, 5); }
    bool reference_valid() const { return bits(59, 1); }
    bool picture_start() const { return bits(60, 1); }
    bool picture_end() const { return bits(61, 1); }
    bool stall() const { return bits(64, 1); }
    unsigned cycle() const { return bits(65, 7); }
};

struct TraceDump {
    int lane = 0;
    unsigned trigger_index = 0;
    unsigned count = 0;
    std::vector<TraceSample> samples;
    Time time = 0;
    size_t packet = 0;  // index in bench.packets
};

// what an arming expects of its dump
struct TraceArming {
    int lane = 0;
    int trigger = 0;
    unsigned position = 0;  // samples kept before the trigger, as the unit holds it
    unsigned match = 0;
    Time time = 0;          // answer to the arming write
    int known_index = -1;   // trigger index when the case can tell it
};

// Capture write runs seen at the SDRAM pins, every channel. A run that
// starts finds its picture in the port's view.
class SlotWatch {
public:
    explicit SlotWatch(Bench& bench);
    ~SlotWatch();

    // slot of the last run that wrote a source picture, -1 if none
    int slot_of(int channel, int source) const;

    struct WriteRun {
        Time time;
        int slot;
        int source;
    };
    std::vector<WriteRun> runs[3];

private:
    Bench& bench_;
    Time last_write_[3] = {};
};

// Holds the bytes from the bridge and gives the host whole packets only. With
// `resync` set, a packet that never completes is dropped at the first later
// sync that starts a whole packet with a good CRC, which is how the host must
// treat a packet cut by a fifo reset. A host that waits for the declared
// length of a cut dump takes the next 55 KB of answers and records as dump
// bytes.
class LinkResync {
public:
    explicit LinkResync(Bench& bench);
    ~LinkResync() { release(); }
    void release();
    bool holding(uint8_t type) const { return held_.size() >= 3 && held_[2] == type; }
    bool empty() const { return held_.empty(); }

    bool resync = false;
    size_t dropped = 0;

private:
    size_t whole(size_t at) const;
    void drain();

    Bench& bench_;
    std::function<void(uint8_t)> next_;
    std::deque<uint8_t> held_;
    bool active_ = true;
};

class TraceCheck {
public:
    explicit TraceCheck(Run& run);

    // register accesses that may wait behind a dump on the link
    Answer access(bool write, uint16_t address, uint32_t data);
    uint32_t read(uint16_t address);
    void write(uint16_t address, uint32_t data);

    // TRACE_POSITION and TRACE_MATCH are written first, and the arming
    // expects the next dump unless forget() is called
    TraceArming& arm(int lane_field, int trigger, unsigned position_write, unsigned match = 0);
    void forget() { expected.pop_back(); }
    bool wait_dumps(size_t count, Time timeout);
    void expect_status(uint32_t value, const char* when);

    // every dump against its arming, the port's view and the model
    void verify();

    std::vector<TraceDump> dumps;
    std::vector<TraceArming> expected;
    std::function<void(const DevicePacket&)> also;

private:
    void verify_dump(size_t number, const TraceDump& dump, const TraceArming& arming);
    void model_records(int channel);

    Run& run_;
    Bench& bench_;
    SlotWatch slots_;
    std::vector<paff::Record> model_[3];
    bool modelled_[3] = {};
};

inline bool parse_dump(const std::vector<uint8_t>& payload, TraceDump& dump, std::string& problem) {
    if (payload.size() < 5) {
        problem = text("trace dump of %zu bytes", payload.size());
        return false;
    }
    dump.lane = payload[0];
    dump.trigger_index = unsigned(payload[1] | payload[2] << 8);
    dump.count = unsigned(payload[3] | payload[4] << 8);
    if (payload.size() != 5 + 9 * size_t(dump.count)) {
        problem = text("trace dump of %zu bytes says %u samples", payload.size(), dump.count);
        return false;
    }
    if (dump.lane > 2 || dump.count == 0 || dump.count > TRACE_DEPTH || dump.trigger_index >= dump.count) {
        problem = text("trace dump header: lane %d, trigger index %u, %u samples", dump.lane, dump.trigger_index,
                       dump.count);
        return false;
    }
    dump.samples.resize(dump.count);
    for (size_t index = 0; index < dump.count; ++index)
        std::copy_n(payload.begin() + long(5 + 9 * index), 9, dump.samples[index].bytes.begin());
    return true;
}

inline SlotWatch::SlotWatch(Bench& bench) : bench_(bench) {
    bench.sdram.on_word = [this](bool write, uint32_t address, uint32_t) {
        if (!write || address >= 3 * SLOTS * SLOT_BYTES) return;
        const int global = int(address / SLOT_BYTES), c = global / SLOTS, slot = global % SLOTS;
        std::vector<WriteRun>& list = runs[c];

        // a new run starts at another slot or after the blanking between fields
        if (list.empty() || list.back().slot != slot || bench_.now > last_write_[c] + 20 * us) {
            int source = -1;
            for (auto entry = bench_.video[c].log.rbegin(); entry != bench_.video[c].log.rend(); ++entry)
                if (entry->start <= bench_.now) {
                    source = entry->source;
                    break;
                }
            list.push_back({bench_.now, slot, source});
        }
        last_write_[c] = bench_.now;
    };
}

inline SlotWatch::~SlotWatch() {
    bench_.sdram.on_word = nullptr;
}

inline int SlotWatch::slot_of(int channel, int source) const {
    for (auto run = runs[channel].rbegin(); run != runs[channel].rend(); ++run)
        if (run->source == source) return run->slot;
    return -1;
}

inline TraceCheck::TraceCheck(Run& run) : run_(run), bench_(run.bench), slots_(run.bench) {
    bench_.on_packet = [this](const DevicePacket& packet) {
        run_.checker->on_packet(packet);
        if (packet.type == 0x91 && !packet.aborted) {
            TraceDump dump;
            std::string problem;
            if (!parse_dump(packet.payload, dump, problem)) {
                bench_.fail(problem);
            } else {
                dump.time = packet.time;
                dump.packet = bench_.packets.size() - 1;
                dumps.push_back(std::move(dump));
            }
        }
        if (also) also(packet);
    };
}

// a dump on the link holds an answer back for up to 1.2 ms
inline Answer TraceCheck::access(bool write, uint16_t address, uint32_t data) {
    return bench_.access(write, address, data, 3000 * us);
}

inline uint32_t TraceCheck::read(uint16_t address) {
    const Answer answer = access(false, address, 0);
    if (answer.status != 1 && answer.status != 0xFF)
        bench_.fail(text("read of %04x answered with status %u", address, answer.status));
    return answer.data;
}

inline void TraceCheck::write(uint16_t address, uint32_t data) {
    const Answer answer = access(true, address, data);
    if (answer.status != 0 && answer.status != 0xFF)
        bench_.fail(text("write of %04x answered with status %u", address, answer.status));
}

inline TraceArming& TraceCheck::arm(int lane_field, int trigger, unsigned position_write, unsigned match) {
    const unsigned held = std::min(position_write & 0x1FFF, TRACE_DEPTH - 1);
    write(TRACE_POSITION, position_write);
    write(TRACE_MATCH, match);
    const uint32_t position = read(TRACE_POSITION), matched = read(TRACE_MATCH);
    if (position != held) bench_.fail(text("TRACE_POSITION reads %u after a write of %u", position, position_write));
    if (matched != (match & 0xFFF)) bench_.fail(text("TRACE_MATCH reads %u after a write of %u", matched, match));
    write(TRACE_CONTROL, uint32_t(trigger) << 4 | uint32_t(lane_field) << 1 | 1);

    TraceArming arming;
    arming.lane = lane_field == 3 ? 2 : lane_field;
    arming.trigger = trigger;
    arming.position = trigger == TRIGGER_AT_ONCE ? 0 : held;
    arming.match = match & 0xFFF;
    arming.time = bench_.now;
    expected.push_back(arming);
    return expected.back();
}

inline bool TraceCheck::wait_dumps(size_t count, Time timeout) {
    if (bench_.run_until([this, count] { return dumps.size() >= count; }, timeout)) return true;
    bench_.fail(text("%zu trace dumps arrived, expected %zu", dumps.size(), count));
    return false;
}

inline void TraceCheck::expect_status(uint32_t value, const char* when) {
    const uint32_t status = read(TRACE_STATUS);
    if (status != value) bench_.fail(text("TRACE_STATUS %x %s, expected %x", status, when, value));
}

inline void TraceCheck::verify() {
    if (dumps.size() != expected.size())
        bench_.fail(text("%zu trace dumps arrived, the armings expect %zu", dumps.size(), expected.size()));
    for (size_t number = 0; number < std::min(dumps.size(), expected.size()); ++number)
        verify_dump(number, dumps[number], expected[number]);
}

// The model lane follows the analyzed list of the channel and starts again
// where the device dropped its reference.
inline void TraceCheck::model_records(int channel) {
    if (modelled_[channel]) return;
    modelled_[channel] = true;
    paff::Lane lane(channel);
    for (const MatchedRecord& entry : run_.checker->matched[channel]) {
        if (!entry.reference_valid && lane.reference_valid()) lane.reset();
        model_[channel].push_back(
            lane.analyze(run_.stores[channel].at(entry.source), paff::Settings{}, entry.picture_count, entry.missed));
    }
}

inline void TraceCheck::verify_dump(size_t number, const TraceDump& dump, const TraceArming& arming) {
    const std::string name = text("trace dump %zu (lane %d, trigger %d)", number, arming.lane, arming.trigger);
    const std::vector<TraceSample>& samples = dump.samples;
    auto fail = [&](const std::string& message) { bench_.fail(name + ": " + message); };

    // header
    if (dump.lane != arming.lane) fail(text("header names lane %d", dump.lane));
    if (dump.trigger_index > arming.position)
        fail(text("trigger index %u, at most %u samples are kept before it", dump.trigger_index, arming.position));
    if (dump.count != dump.trigger_index + TRACE_DEPTH - arming.position)
        fail(text("%u samples with the trigger at %u, expected %u", dump.count, dump.trigger_index,
                  dump.trigger_index + TRACE_DEPTH - arming.position));
    if (arming.known_index >= 0 && dump.trigger_index != unsigned(arming.known_index))
        fail(text("trigger index %u, expected %d", dump.trigger_index, arming.known_index));

    // one sample per core cycle, oldest first
    for (size_t index = 1; index < samples.size(); ++index)
        if (samples[index].cycle() != ((samples[index - 1].cycle() + 1) & 127)) {
            fail(text("cycle count goes from %u to %u at sample %zu", samples[index - 1].cycle(),
                      samples[index].cycle(), index));
            break;
        }

    // trigger sample, and no sample before it that meets the condition
    auto meets = [&arming](const TraceSample& sample) {
        if (arming.trigger == TRIGGER_PICTURE_START) return sample.picture_start();
        if (arming.trigger == TRIGGER_REGION) return sample.region() == arming.match;
        return true;
    };
    if (arming.trigger == TRIGGER_PICTURE_START || arming.trigger == TRIGGER_REGION) {
        if (dump.trigger_index < samples.size() && !meets(samples[dump.trigger_index]))
            fail(text("trigger sample %u does not meet the condition (region %u, start %d)", dump.trigger_index,
                      samples[dump.trigger_index].region(), int(samples[dump.trigger_index].picture_start())));
        for (size_t index = 0; index < dump.trigger_index && index < samples.size(); ++index)
            if (meets(samples[index])) {
                fail(text("sample %zu before the trigger already meets the condition", index));
                break;
            }
    }

    // pulses, search step and reference flag
    for (size_t index = 1; index < samples.size(); ++index) {
        const TraceSample &before = samples[index - 1], &sample = samples[index];
        if ((before.picture_start() && sample.picture_start()) || (before.picture_end() && sample.picture_end())) {
            fail(text("picture start or end pulse longer than a cycle at sample %zu", index));
            break;
        }
        if (sample.step() >= SEARCH_STEPS || (sample.step() != before.step() &&
                                              sample.step() != (before.step() + 1) % SEARCH_STEPS)) {
            fail(text("search step goes from %u to %u at sample %zu", before.step(), sample.step(), index));
            break;
        }
        if (before.reference_valid() && !sample.reference_valid()) {
            fail(text("reference valid falls at sample %zu", index));
            break;
        }
    }

    // pictures: one segment from each start pulse, and the part before the first
    model_records(arming.lane);
    const std::vector<MatchedRecord>& matched = run_.checker->matched[arming.lane];
    const std::vector<paff::Record>& model = model_[arming.lane];
    std::vector<size_t> starts;
    for (size_t index = 0; index < samples.size(); ++index)
        if (samples[index].picture_start()) starts.push_back(index);
    if (starts.empty() || starts[0] != 0) starts.insert(starts.begin(), 0);

    long previous = -1;
    std::string pictures;
    for (size_t segment = 0; segment < starts.size(); ++segment) {
        const size_t first = starts[segment];
        const size_t end = segment + 1 < starts.size() ? starts[segment + 1] : samples.size();
        const bool started = samples[first].picture_start();
        const unsigned slot = samples[first].slot();
        bool ended = false;
        if (started && samples[first].region() != 0)
            fail(text("picture start at sample %zu with region index %u", first, samples[first].region()));

        // region writes: the index moves on and the sample before holds the frame cost
        struct Write {
            unsigned region;
            unsigned cost;
            size_t sample;
        };
        std::vector<Write> writes;
        for (size_t index = first + 1; index < end; ++index) {
            const TraceSample &before = samples[index - 1], &sample = samples[index];
            if (sample.slot() != slot) {
                fail(text("slot changes from %u to %u at sample %zu without a picture start", slot, sample.slot(),
                          index));
                break;
            }
            if (sample.picture_end()) ended = true;
            if (sample.region() == before.region()) continue;
            if (sample.region() == before.region() + 1 || sample.region() == 0) {
                writes.push_back({before.region(), before.cost(), index - 1});
                if (sample.region() == 0) {
                    bool pulse = false;
                    for (size_t near = index > 4 ? index - 4 : 0; near < std::min(end, index + 5); ++near)
                        pulse |= samples[near].picture_end();
                    if (!pulse) fail(text("region index returns to 0 at sample %zu without a picture end", index));
                }
                continue;
            }
            fail(text("region index jumps from %u to %u at sample %zu", before.region(), sample.region(), index));
            break;
        }
        if (!started && writes.empty()) continue;

        // the analyzed picture that the slot held
        long chosen = -1;
        std::string mismatch;
        for (size_t k = 0; k < matched.size() && chosen < 0; ++k) {
            if (slots_.slot_of(arming.lane, matched[k].source) != int(slot)) continue;
            std::string problem;
            if (started && samples[first].reference_valid() != model[k].reference_valid)
                problem = text("reference valid %d at the start, the model gives %d",
                               int(samples[first].reference_valid()), int(model[k].reference_valid));
            for (const Write& write : writes) {
                if (!problem.empty()) break;
                if (write.region >= model[k].regions.size())
                    problem = text("region %u written, the picture has %zu", write.region, model[k].regions.size());
                else if (write.cost != model[k].regions[write.region].frame_cost)
                    problem = text("region %u frame cost %u at sample %zu, the model gives %u", write.region,
                                   write.cost, write.sample, model[k].regions[write.region].frame_cost);
            }
            if (started && ended && problem.empty() && writes.size() != model[k].regions.size())
                problem = text("%zu regions written between start and end, the picture has %zu", writes.size(),
                               model[k].regions.size());
            if (problem.empty())
                chosen = long(k);
            else if (mismatch.empty())
                mismatch = text("source picture %d (count %u): ", matched[k].source, matched[k].picture_count) +
                           problem;
        }
        if (chosen < 0) {
            fail(text("picture in slot %u from sample %zu: ", slot, first) +
                 (mismatch.empty() ? std::string("no analyzed picture of the channel was written to that slot")
                                   : mismatch));
            previous = -1;
            continue;
        }
        if (started && previous >= 0 && chosen != previous + 1)
            fail(text("picture started at sample %zu is source %d, the one after source %d is %d", first,
                      matched[size_t(chosen)].source, matched[size_t(previous)].source,
                      size_t(previous + 1) < matched.size() ? matched[size_t(previous + 1)].source : -1));
        previous = chosen;
        pictures += text(" %s%u(%zu)", started ? "+" : "", matched[size_t(chosen)].picture_count, writes.size());
    }

    size_t stalls = 0;
    for (const TraceSample& sample : samples) stalls += sample.stall();
    printf("  trace dump %zu: lane %d, trigger %d at %u of %u samples, %zu stalled, pictures%s\n", number,
           dump.lane, arming.trigger, dump.trigger_index, dump.count, stalls,
           pictures.empty() ? " none" : pictures.c_str());
}

inline LinkResync::LinkResync(Bench& bench) : bench_(bench), next_(bench.bridge.deliver) {
    bench.bridge.deliver = [this](uint8_t byte) {
        held_.push_back(byte);
        drain();
    };
}

inline void LinkResync::release() {
    if (!active_) return;
    active_ = false;
    bench_.bridge.deliver = next_;
    for (uint8_t byte : held_) next_(byte);
    held_.clear();
}

// length of the whole packet with a good or inverted CRC that starts at `at`, else 0
inline size_t LinkResync::whole(size_t at) const {
    if (held_.size() < at + 5 || held_[at] != 0xA5 || held_[at + 1] != 0x5A) return 0;
    const uint8_t type = held_[at + 2];
    const size_t length = held_[at + 3] | size_t(held_[at + 4]) << 8;
    const bool plausible = (type == 0x81 && length == 8) || (type == 0x92 && length == 6) ||
                           (type == 0x91 && length >= 5 && (length - 5) % 9 == 0) ||
                           (type == 0x90 && length >= 32 && length % 4 == 0);
    if (!plausible || held_.size() < at + length + 7) return 0;
    const std::vector<uint8_t> body(held_.begin() + long(at + 2), held_.begin() + long(at + 5 + length));
    const uint16_t received = uint16_t(held_[at + 5 + length] | held_[at + 6 + length] << 8);
    const uint16_t expected = crc16(body.data(), body.size());
    return received == expected || received == uint16_t(expected ^ 0xFFFF) ? length + 7 : 0;
}

inline void LinkResync::drain() {
    for (;;) {
        if (held_.empty()) return;
        if (held_[0] != 0xA5 || (held_.size() >= 2 && held_[1] != 0x5A)) {
            held_.pop_front();
            ++dropped;
            continue;
        }
        const size_t length = whole(0);
        if (length) {
            for (size_t index = 0; index < length; ++index) next_(held_[index]);
            held_.erase(held_.begin(), held_.begin() + long(length));
            continue;
        }
        if (!resync) return;
        size_t later = 0;
        for (size_t at = 1; at + 1 < held_.size() && !later; ++at)
            if (held_[at] == 0xA5 && held_[at + 1] == 0x5A && whole(at)) later = at;
        if (!later) return;
        held_.erase(held_.begin(), held_.begin() + long(later));
        dropped += later;
    }
}
