#include "harness.h"

#include <dirent.h>
#include <fstream>
#include <sstream>
#include <sys/stat.h>
#include <unistd.h>

extern std::string case_directory;

namespace {

bool exists(const std::string& path);

void settings_commit(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 6);
    run.bring_up();
    run.start();

    paff::Settings first;
    first.h_taps = {-4, 36, 36, -4};
    first.v_taps = {0, 32, 32, 0};
    first.lambda = 9;
    first.w_frame = 300;
    first.w_field = 200;
    paff::Settings second;
    second.h_taps = {16, 16, 16, 16};
    second.lambda = 0;
    second.w_field = 512;

    run.wait_records(0, 1, 10000 * us);
    run.write_settings(0, first);
    run.write_settings(1, second);
    run.wait_records(0, 3, 10000 * us);
    run.write_settings(0, second);
    run.finish(true);

    const uint16_t last[3] = {2, 1, 0};
    for (int c = 0; c < 3; ++c) {
        uint16_t previous = 0;
        for (const DeviceRecord& record : run.checker->records[c]) {
            if (record.set_number < previous) bench.fail(text("channel %d: set number went back", c));
            previous = record.set_number;
        }
        if (previous != last[c]) bench.fail(text("channel %d: last record uses set %u, expected %u", c, previous,
                                                 last[c]));
    }
}

void stopped_clock_access(Bench& bench) {
    Run run(bench, 256, 64, 5);
    Scene scene;
    run.scenes(scene, 5);
    using E = SourceEvent;
    bench.video[2].events = {{E::loss, 1, 0, 6, true}, {E::return_at_start, 3, 0, 0, false}};
    bench.video[2].loss_gap = 400 * us;
    run.bring_up();
    run.start();

    bench.run_until([&bench] { return !bench.pixel[2].running; }, 5000 * us);
    if (bench.pixel[2].running) bench.fail("pixel clock 2 never stopped");
    bench.run_for(20 * us);
    const uint16_t format = channel_register(2, PORT_FORMAT);
    const uint32_t port = bench.read(channel_register(2, PORT_STATUS));
    if (port & 2) bench.fail(text("PORT_STATUS %08x shows the pixel clock present while it is stopped", port));
    const uint32_t status = bench.read(STATUS);
    if (status & 8) bench.fail(text("STATUS %08x shows pixel clock 2 present while it is stopped", status));
    bench.read(channel_register(2, PICTURE_COUNT));
    bench.write(format, uint32_t(run.height / 2) << 16 | uint32_t(run.width));
    if (bench.read(format) != (uint32_t(run.height / 2) << 16 | uint32_t(run.width)))
        bench.fail("PORT_FORMAT of the stopped port does not read back");
    bench.write(channel_register(2, RING_RESUME), 2);
    if (!bench.pixel[2].running && (bench.read(channel_register(2, PORT_STATUS)) & 2))
        bench.fail("pixel clock 2 present while stopped");

    run.finish(true);
    run.expect_events(2, 1, 1);
}

void link_cut_write(Bench& bench) {
    Run run(bench, 256, 64, 1);
    Scene scene;
    run.scenes(scene, 1);
    run.bring_up();
    const uint32_t before = bench.read(LINK_STATUS);

    // a write cut after seven bytes, then silence past the receiver's idle limit
    Host& host = bench.host;
    std::vector<uint8_t> cut = host.request(0x01, 0x70, SCRATCH, 0xBADBAD01);
    cut.resize(7);
    host.send_raw(cut);
    bench.run_for(90 * us);
    if (bench.read(SCRATCH) != 0x5EC0DE01) bench.fail("a write cut in half after an idle gap changed SCRATCH");

    // a write cut after seven bytes and followed at once by a whole one
    host.send_raw(cut);
    bench.write(SCRATCH, 0x600DF00D);
    if (bench.read(SCRATCH) != 0x600DF00D) bench.fail("the write after a cut one was not applied");
    const uint32_t after = bench.read(LINK_STATUS);
    if ((after & 0xFFFF) - (before & 0xFFFF) != 1)
        bench.fail(text("LINK_STATUS counts %u CRC drops, expected 1", (after & 0xFFFF) - (before & 0xFFFF)));
    if (bench.host.answered() && bench.host.answer().sequence == 0x70) bench.fail("the cut write was answered");
}

void link_cut_read(Bench& bench) {
    Run run(bench, 256, 64, 1);
    Scene scene;
    run.scenes(scene, 1);
    run.bring_up();
    Host& host = bench.host;

    // the answer is cut after its header reaches the host
    host.allow_crc_failures = true;
    host.allow_stale = true;
    host.on_header = [&bench](uint8_t type) {
        if (type != 0x81) return;
        bench.host.on_header = nullptr;
        bench.host.drop_input = true;
        bench.at(bench.now + 2 * us, [&bench] { bench.host.drop_input = false; });
    };
    const Answer lost = bench.access(false, ID, 0, 60 * us);
    if (lost.status != 0xFF) bench.fail("the cut answer was taken whole");
    bench.failures.clear();
    if (bench.read(SCRATCH) != 0x5EC0DE01) bench.fail("the read after a cut answer returned wrong data");

    // an answer queued behind a stalled host is stale when it finally arrives
    bench.bridge.hold_txe = true;
    host.send(false, SCRATCH, 0);
    bench.run_for(30 * us);
    host.forget_outstanding();
    host.send(false, ID, 0);
    bench.run_for(10 * us);
    bench.bridge.hold_txe = false;
    const uint64_t stale = host.stale_answers;
    bench.run_until([&host] { return host.answered(); }, 100 * us);
    if (!host.answered()) {
        bench.failures.clear();
        const uint32_t id = bench.read(ID);
        if (id != 0x50414646) bench.fail(text("ID read after the stale answer gives %08x", id));
    } else if (host.answer().data != 0x50414646) {
        bench.fail("the answer to the ID read carries other data");
    }
    if (host.stale_answers == stale) bench.fail("the answer queued before the cut did not arrive as stale");
    host.allow_crc_failures = false;
    host.allow_stale = false;
    if (bench.read(SCRATCH) != 0x5EC0DE01) bench.fail("SCRATCH read after the cuts gives wrong data");
}

void core_reset_upload(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 6);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;

    run.wait_records(0, 1, 10000 * us);
    bool stalled = false;
    bench.host.on_header = [&bench, &stalled](uint8_t type) {
        if (type != 0x90 || stalled) return;
        stalled = true;
        bench.bridge.hold_txe = true;
    };
    bench.run_until([&stalled] { return stalled; }, 5000 * us);
    bench.host.on_header = nullptr;
    if (!stalled) {
        bench.fail("no record upload to cut");
        return;
    }
    const uint64_t aborted = bench.host.aborted_packets;
    const size_t packets = bench.packets.size();
    bench.host.send(true, RESET_COMMAND, CORE);
    bench.run_for(30 * us);
    bench.bridge.hold_txe = false;
    if (!bench.run_until([&bench] { return bench.host.answered(); }, 300 * us))
        bench.fail("no answer to the core reset after the cut upload");
    if (bench.host.aborted_packets != aborted + 1) bench.fail("the cut record was not closed as aborted");
    if (bench.packets.size() < packets + 2 || !bench.packets[packets].aborted || bench.packets[packets].type != 0x90)
        bench.fail("the aborted record is not the packet right before the answer");
    run.core_reset_seen();
    const Answer scratch = bench.access(false, SCRATCH, 0);
    if (scratch.status != 1 || scratch.data != 0) bench.fail("SCRATCH after the core reset is not 0");

    run.reprogram_after_core_reset();
    const size_t events = run.checker->events.size();
    run.finish(false);
    if (run.checker->events.size() == events) bench.fail("no event arrived after the core reset");
    if (bench.host.aborted_packets != aborted + 1) bench.fail("more than one packet closed as aborted");
}

// a sequence of the generator, on all three ports, checked against its analyzed list
void generated(Bench& bench, const std::string& directory, const std::string& case_path) {
    const GeneratedCase generated = read_generated_case(case_path);
    const paff::CaseFile& sequence = generated.sequence;
    const std::vector<paff::AnalyzedPicture> expected = paff::read_analyzed(directory);
    check_model_ranges(bench, generated, directory, expected);

    Run run(bench, sequence.width, sequence.height, sequence.pictures);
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
    run.start();
    run.finish(true);
    for (int c = 0; c < 3; ++c) {
        run.expect_events(c, 2, 1);
        const auto& records = run.checker->records[c];
        for (size_t index = 0; index < records.size(); ++index)
            if (records[index].reference_valid != (index > 0))
                bench.fail(text("channel %d: record %zu has reference valid %d", c, index,
                                int(records[index].reference_valid)));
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
    }
}

// the source driver plays every generated case so that the port sees exactly
// the pictures its analyzed list names
void generated_sources(Bench& bench) {
    std::vector<std::string> names;
    if (DIR* folder = opendir(case_directory.c_str())) {
        while (dirent* item = readdir(folder))
            if (item->d_name[0] != '.') names.push_back(item->d_name);
        closedir(folder);
    }
    std::sort(names.begin(), names.end());
    int played = 0;
    for (const std::string& name : names) {
        const std::string directory = case_directory + "/" + name;
        const std::string case_path = std::string(TB_ROOT) + "/tests/cases/" + name + ".case";
        struct stat info;
        if (stat((directory + "/analyzed.txt").c_str(), &info) != 0 || stat(case_path.c_str(), &info) != 0) continue;
        const paff::CaseFile sequence = read_generated_case(case_path).sequence;
        const std::vector<paff::AnalyzedPicture> expected = paff::read_analyzed(directory);

        VideoSource source;
        source.format.width = sequence.width;
        source.format.height = sequence.height;
        source.pictures = sequence.pictures;
        source.row = [&sequence](int, int row) {
            static std::vector<uint8_t> line(1920, 128);
            (void)sequence;
            (void)row;
            return line.data();
        };
        for (const paff::SourceEvent& event : sequence.events)
            source.events.push_back({SourceEvent::Kind(int(event.kind)), event.picture, event.field - 1, event.line,
                                     event.clock_stops});
        source.start();
        VideoPins pins;
        Time now = 0;
        for (uint64_t cycle = 0; !source.done() && cycle < 50000000; ++cycle) {
            now += 13468;
            source.fall(now, pins);
        }
        std::vector<const PortPicture*> complete;
        for (const PortPicture& entry : source.log)
            if (entry.state == PortPicture::complete) complete.push_back(&entry);
        bool same = complete.size() == expected.size();
        for (size_t index = 0; same && index < complete.size(); ++index)
            same = complete[index]->source == expected[index].source &&
                   complete[index]->count == expected[index].picture_count;
        if (!same) bench.fail(name + ": the source driver's port view differs from analyzed.txt");
        ++played;
    }
    if (played == 0) bench.fail("no generated case found in '" + case_directory + "'");
    printf("  %d generated cases played\n", played);
}

// a planted record error must be reported by the checker
void checker_plant(Bench& bench) {
    PictureStore stores[3];
    Scene scene;
    scene.kind = "pan";
    for (auto& store : stores) store.generate(scene, 2);
    const PictureStore* pointers[3] = {&stores[0], &stores[1], &stores[2]};
    Checker checker(bench, pointers);
    paff::Lane lane(1);
    for (int k = 0; k < 2; ++k) {
        PortPicture entry;
        entry.count = uint32_t(k);
        entry.source = k;
        entry.state = PortPicture::complete;
        bench.video[1].log.push_back(entry);
    }
    for (int k = 0; k < 2; ++k) {
        paff::Record record = lane.analyze(stores[1].at(k), paff::Settings{}, uint32_t(k), 0);
        DevicePacket packet;
        packet.type = 0x90;
        packet.payload = record.bytes();
        if (k == 1) packet.payload[4 * 5 + 2] ^= 1;
        checker.on_packet(packet);
    }
    if (bench.failures.size() != 1 || bench.failures[0].find("region 5 (rx 5, by 0) field cost") == std::string::npos)
        bench.fail("the checker missed a planted field cost error in region 5");
    else
        bench.failures.clear();
}

// planted keys on generated cases must each fail the model's range checks
void range_keys_plant(Bench& bench) {
    struct Plant {
        const char* name;
        std::function<void(GeneratedCase&)> change;
        const char* finding;
    };
    const Plant plants[] = {
        {"r2_fields_256x64", [](GeneratedCase&) {}, nullptr},
        {"r2_edges_256x64", [](GeneratedCase&) {}, nullptr},
        {"static_256x64", [](GeneratedCase& planted) { planted.range = 2; }, "R1 and R2 records are equal"},
        {"r2_fields_256x64", [](GeneratedCase& planted) { planted.decision[1] = 'f'; },
         "the model at R1 decides frame, the case expects field pair"},
        {"r2_vertical_384x96", [](GeneratedCase& planted) { planted.decision[2] = 'r'; },
         "the model at R2 decides field pair, the case expects frame"},
        {"r2_edges_384x96", [](GeneratedCase& planted) { planted.clamp_last = true; },
         "no R2 winner of the last band"},
    };
    for (const Plant& plant : plants) {
        const std::string directory = case_directory + "/" + plant.name;
        const std::string case_path = std::string(TB_ROOT) + "/tests/cases/" + plant.name + ".case";
        if (!exists(directory + "/analyzed.txt")) {
            bench.fail(std::string("no generated case ") + plant.name + " in '" + case_directory + "'");
            continue;
        }
        GeneratedCase generated = read_generated_case(case_path);
        plant.change(generated);
        std::vector<std::string> kept;
        kept.swap(bench.failures);
        check_model_ranges(bench, generated, directory, paff::read_analyzed(directory));
        std::vector<std::string> found;
        found.swap(bench.failures);
        bench.failures = kept;
        if (!plant.finding) {
            for (const std::string& failure : found) bench.fail(std::string(plant.name) + " as committed: " + failure);
            continue;
        }
        const bool caught = std::any_of(found.begin(), found.end(), [&plant](const std::string& failure) {
            return failure.find(plant.finding) != std::string::npos;
        });
        if (!caught) bench.fail(std::string(plant.name) + ": the planted key was not caught (" + plant.finding + ")");
    }
}

// ring cases, on channel 0 with the other sources idle

// Picture 2 breaks on a short line and picture 3 is committed with one
// missed. A core reset while the lane reads picture 3 reclaims its slot, so
// picture 4 carries both.
void ring_reclaim_missed(Bench& bench) {
    Run run(bench, 256, 64, 8);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 8);
    bench.video[0].short_lines = {{SourceEvent::loss, 2, 0, 5, false}};
    RingWatch ring(bench);
    run.bring_up();
    bench.video[0].start();
    bench.host.allow_aborted = true;

    if (!wait_started(bench, 0, 3, 5000 * us)) {
        bench.fail("picture 3 never started");
        return;
    }
    bench.run_for(40 * us + run.picture_period() / 4);
    const int slot = ring.slot_written_after(started(bench, 0, 3)->start);
    if (slot < 0) {
        bench.fail("no capture write of picture 3");
        return;
    }
    if (!bench.run_until([&ring, slot] { return ring.reads[slot] > 0; }, 2000 * us))
        bench.fail("the lane never read picture 3");
    run.reset(CORE);
    const Time reset = bench.now;
    run.core_reset_seen();
    const RingStatus status = ring_status(bench, 0);
    if (status.committed != 0 || status.free != SLOTS - 1)
        bench.fail(text("RING_STATUS after the reset shows %u committed and %u free, expected 0 and %d",
                        status.committed, status.free, SLOTS - 1));
    run.reprogram_after_core_reset();
    run.finish(false);

    expect_record(bench, first_record_after(run, 0, reset), 4, 4, 2, "after the core reset");
}

// A field-1 VSYNC in field 2 of picture 2 aborts it and starts picture 3 on
// the same edge, which takes the same slot and is not skipped.
void ring_abort_restart(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 6);
    using E = SourceEvent;
    bench.video[0].events = {{E::loss, 2, 1, 10, false}, {E::return_at_start, 3, 0, 0, false}};
    bench.video[0].loss_gap = 0;
    RingWatch ring(bench);

    // after the first row 0 word of picture 3, every word in its slot is its own
    int third_slot = -1;
    uint64_t foreign = 0;
    ring.on_write = [&](int slot, uint32_t offset, uint32_t value) {
        if (!started(bench, 0, 3)) return;
        if (third_slot < 0) {
            if (offset >= uint32_t(run.width)) return;
            third_slot = slot;
        }
        if (slot == third_slot && value != pixels_word(run.stores[0], 3, run.width, offset) && foreign++ == 0)
            bench.fail(text("slot %d: word at offset %u written after picture 3 began is not picture 3", slot,
                            offset));
    };

    run.bring_up();
    bench.video[0].start();
    run.finish(true);

    const PortPicture* second = started(bench, 0, 2);
    const int second_slot = second ? ring.slot_written_after(second->start) : -1;
    if (second_slot < 0 || third_slot < 0)
        bench.fail("no capture writes of pictures 2 and 3");
    else if (second_slot != third_slot)
        bench.fail(text("picture 3 was written to slot %d, the aborted picture 2 to slot %d", third_slot,
                        second_slot));
    bool found = false;
    for (const MatchedRecord& record : run.checker->matched[0]) found |= record.source == 3;
    if (!found) bench.fail("picture 3 was not recorded");
    for (const MatchedRecord& record : run.checker->matched[0])
        if (record.source == 3 && (record.picture_count != 3 || record.missed != 1))
            bench.fail(text("picture 3 recorded with count %u and %u missed, expected 3 and 1", record.picture_count,
                            record.missed));
}

// Ring one slot short of full, lane enabled, core reset at its first read
// burst. The port is enabled again at once, so the next picture start takes
// the reclaimed slot.
void ring_reclaim_reads(Bench& bench) {
    const int pictures = SLOTS + 1;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, pictures);
    RingWatch ring(bench);
    run.bring_up();
    bench.write(channel_register(0, LANE_CONTROL), 0);
    bench.video[0].start();
    bench.host.allow_aborted = true;

    const Time limit = run.picture_period() * Time(pictures + 2);
    if (!wait_started(bench, 0, SLOTS - 1, limit)) bench.fail("the ring never filled");
    bench.run_for(20 * us);
    // slot 0 is offered to the disabled lane and counts as read
    RingStatus status = ring_status(bench, 0);
    if (status.committed != SLOTS - 2 || status.free != 0)
        bench.fail(text("RING_STATUS before the lane starts shows %u committed and %u free, expected %d and 0",
                        status.committed, status.free, SLOTS - 2));
    bench.write(channel_register(0, LANE_CONTROL), 1);
    if (!bench.run_until([&ring] { return ring.reads[0] > 0; }, 100 * us)) bench.fail("the lane never read slot 0");
    run.reset(CORE);
    const Time reset = bench.now;
    run.core_reset_seen();
    run.checker->settings_reset();
    for (int c = 0; c < 3; ++c) run.program_channel(c, true);
    bench.video[0].port_enabled = true;
    // slot 0 reclaimed, slot 1 offered at once
    status = ring_status(bench, 0);
    if (status.committed != SLOTS - 3 || status.free != 1)
        bench.fail(text("RING_STATUS after the reset shows %u committed and %u free, expected %d and 1",
                        status.committed, status.free, SLOTS - 3));

    run.finish(false);
    for (const auto& event : run.checker->events)
        if (event[0] == 0 && event[1] == 3) bench.fail("channel 0 paused, the reclaimed slot was not taken");
    const PortPicture* last = started(bench, 0, SLOTS);
    if (!last || ring.slot_written_after(last->start) != 0)
        bench.fail(text("picture %d did not take the reclaimed slot 0", SLOTS));
    expect_record(bench, first_record_after(run, 0, reset), 1, 1, 1, "after the core reset");
}

// An offer waits at the disabled lane when the core resets. The lane is then
// offered the next slot, and its record counts the reclaimed picture.
void ring_offer_reset(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 6);
    RingWatch ring(bench);
    run.bring_up();
    bench.write(channel_register(0, LANE_CONTROL), 0);
    bench.video[0].start();
    bench.host.allow_aborted = true;

    if (!wait_started(bench, 0, 1, 5000 * us)) bench.fail("picture 1 never started");
    run.wait_line(0, 0, 10, 5000 * us);
    const RingStatus status = ring_status(bench, 0);
    if (status.committed != 0 || status.free != SLOTS - 2)
        bench.fail(text("RING_STATUS with the offer waiting shows %u committed and %u free, expected 0 and %d",
                        status.committed, status.free, SLOTS - 2));
    run.reset(CORE);
    const Time reset = bench.now;
    run.core_reset_seen();
    run.reprogram_after_core_reset();
    run.finish(false);

    if (ring.reads[0] != 0) bench.fail("the lane read the reclaimed slot 0");
    expect_record(bench, first_record_after(run, 0, reset), 1, 1, 1, "after the core reset");
}

// The lane stays disabled until the ring is full and capture pauses. It then
// drains the ring, and capture resumes at the first start with RING_RESUME
// free slots.
void ring_full_resume(Bench& bench) {
    const int pictures = SLOTS + 3;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, pictures);
    RingWatch ring(bench);
    run.bring_up();
    bench.write(channel_register(0, LANE_CONTROL), 0);

    // pictures skipped while the ring is full carry no record
    uint32_t paused_at = 0, resumed_at = 0;
    bench.on_packet = [&](const DevicePacket& packet) {
        if (!packet.aborted && packet.type == 0x92 && packet.payload[0] == 0) {
            const uint32_t count = uint32_t(packet.payload[2]) | uint32_t(packet.payload[3]) << 8 |
                                   uint32_t(packet.payload[4]) << 16 | uint32_t(packet.payload[5]) << 24;
            if (packet.payload[1] == 3 && !paused_at) paused_at = count;
            if (packet.payload[1] == 4 && !resumed_at) {
                resumed_at = count;
                for (PortPicture& entry : bench.video[0].log)
                    if (entry.count >= paused_at && entry.count < resumed_at) entry.may_be_lost = true;
            }
        }
        run.checker->on_packet(packet);
    };
    bench.video[0].start();

    const Time limit = run.picture_period() * Time(pictures + 2);
    if (!bench.run_until([&paused_at] { return paused_at != 0; }, limit)) bench.fail("capture never paused");
    if (paused_at != SLOTS) bench.fail(text("capture paused at picture count %u, expected %d", paused_at, SLOTS));
    const uint32_t port = bench.read(channel_register(0, PORT_STATUS));
    if (!(port & 8)) bench.fail(text("PORT_STATUS %08x does not show the pause", port));
    // one slot is offered to the disabled lane
    const RingStatus status = ring_status(bench, 0);
    if (status.committed != SLOTS - 1 || status.free != 0)
        bench.fail(text("RING_STATUS while paused shows %u committed and %u free, expected %d and 0",
                        status.committed, status.free, SLOTS - 1));
    bench.write(channel_register(0, LANE_CONTROL), 1);
    if (!bench.run_until([&resumed_at] { return resumed_at != 0; }, limit)) bench.fail("capture never resumed");

    // the resumed start is the first one after the lane has read two slots
    const Time freed = std::max(ring.first_read_end[0], ring.first_read_end[1]);
    const PortPicture* resumed = counted(bench, 0, resumed_at);
    const PortPicture* before = counted(bench, 0, resumed_at - 1);
    if (resumed && before && (resumed->start < freed || before->start > freed + 20 * us))
        bench.fail(text("capture resumed at the start at %.1f us, the lane had read two slots at %.1f us",
                        double(resumed->start) * 1e-6, double(freed) * 1e-6));
    run.finish(true);
    for (int slot = 0; slot < SLOTS; ++slot)
        if (ring.reads[slot] == 0) bench.fail(text("slot %d was never read", slot));
    if (resumed_at)
        for (const MatchedRecord& record : run.checker->matched[0])
            if (record.picture_count == resumed_at && record.missed != resumed_at - SLOTS)
                bench.fail(text("the first record after the resume says %u missed, expected %u", record.missed,
                                resumed_at - SLOTS));
}

CaseRegistration registrations[] = {
    Case{"self_checker_plant", true, {}, checker_plant},
    Case{"self_generated_sources", true, {}, generated_sources},
    Case{"self_range_keys", true, {}, range_keys_plant},
    Case{"settings_commit", false, {}, settings_commit},
    Case{"stopped_clock_access", false, {}, stopped_clock_access},
    Case{"link_cut_write", false, {}, link_cut_write},
    Case{"link_cut_read", false, {}, link_cut_read},
    Case{"core_reset_upload", false, {}, core_reset_upload},
    Case{"ring_reclaim_missed", false, {}, ring_reclaim_missed},
    Case{"ring_abort_restart", false, {}, ring_abort_restart},
    Case{"ring_reclaim_reads", false, {}, ring_reclaim_reads},
    Case{"ring_offer_reset", false, {}, ring_offer_reset},
    Case{"ring_full_resume", false, {}, ring_full_resume},
};

bool exists(const std::string& path) {
    struct stat info;
    return stat(path.c_str(), &info) == 0;
}

}  // namespace

// each generated case directory holds pictures.raw, analyzed.txt and its case file
void add_generated_cases(const std::string& directory) {
    DIR* folder = opendir(directory.c_str());
    if (!folder) return;
    std::vector<std::string> names;
    while (dirent* item = readdir(folder)) {
        const std::string name = item->d_name;
        if (name[0] == '.') continue;
        if (exists(directory + "/" + name + "/analyzed.txt")) names.push_back(name);
    }
    closedir(folder);
    std::sort(names.begin(), names.end());
    for (const std::string& name : names) {
        const std::string folder_path = directory + "/" + name;
        std::string case_path = folder_path + "/" + name + ".case";
        if (!exists(case_path)) case_path = directory + "/" + name + ".case";
        if (!exists(case_path)) case_path = std::string(TB_ROOT) + "/tests/cases/" + name + ".case";
        case_list().push_back(Case{"generated_" + name, false, {}, [folder_path, case_path](Bench& bench) {
                                       generated(bench, folder_path, case_path);
                                   }});
    }
}

// The model's reader takes the generator's keys only, so the testbench keys
// are taken out here and the rest goes to it through a copy with the same line
// numbers.
GeneratedCase read_generated_case(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error(path + ": cannot open");
    GeneratedCase result;
    std::string copy, line;
    for (int number = 1; std::getline(in, line); ++number) {
        std::istringstream words(line.substr(0, line.find('#')));
        std::string key, value;
        words >> key;
        std::vector<std::string> values;
        while (words >> value) values.push_back(value);
        const std::string where = path + ":" + std::to_string(number) + ": ";
        if (key == "range") {
            if (values.size() != 1 || values[0] != "R2") throw std::runtime_error(where + "range takes R2");
            result.range = 2;
        } else if (key == "decision") {
            if (values.size() != 2 || (values[0] != "R1" && values[0] != "R2") ||
                (values[1] != "frame" && values[1] != "field"))
                throw std::runtime_error(where + "decision takes R1|R2 frame|field");
            result.decision[values[0][1] - '0'] = values[1] == "field" ? 'f' : 'r';
        } else if (key == "clamp") {
            if (values.empty()) throw std::runtime_error(where + "clamp takes first, last or both");
            for (const std::string& band : values) {
                if (band == "first")
                    result.clamp_first = true;
                else if (band == "last")
                    result.clamp_last = true;
                else
                    throw std::runtime_error(where + "clamp takes first, last or both");
            }
        } else {
            copy += line;
        }
        copy += "\n";
    }
    if ((result.clamp_first || result.clamp_last) && result.range != 2)
        throw std::runtime_error(path + ": clamp needs range R2");

    const char* folder = getenv("TMPDIR");
    std::string temporary = std::string(folder && *folder ? folder : "/tmp") + "/paff_case_XXXXXX";
    const int descriptor = mkstemp(&temporary[0]);
    if (descriptor < 0) throw std::runtime_error("cannot make a temporary copy of " + path);
    const bool written = write(descriptor, copy.data(), copy.size()) == ssize_t(copy.size());
    close(descriptor);
    try {
        if (!written) throw std::runtime_error("cannot write the temporary copy of " + path);
        result.sequence = paff::read_case(temporary);
    } catch (const std::exception& error) {
        unlink(temporary.c_str());
        std::string message = error.what();
        const size_t at = message.find(temporary);
        if (at != std::string::npos) message.replace(at, temporary.size(), path);
        throw std::runtime_error(message);
    }
    unlink(temporary.c_str());
    const std::string file = path.substr(path.find_last_of('/') + 1);
    result.sequence.name = file.substr(0, file.rfind('.'));
    return result;
}

// The model's records of the case's own pictures at R1 and at R2. An R2 case
// must differ in every picture with a reference, or an R1 design would pass
// it. Winners on rows that only R2 reaches (frame rows -12 to -9 and Hp + 8
// to Hp + 11) carry the edge clamps into the records.
void check_model_ranges(Bench& bench, const GeneratedCase& generated, const std::string& directory,
                        const std::vector<paff::AnalyzedPicture>& expected) {
    if (!generated.range && !generated.decision[1] && !generated.decision[2]) return;
    const paff::CaseFile& sequence = generated.sequence;
    paff::Lane lanes[2] = {paff::Lane(0, search_ranges(1)), paff::Lane(0, search_ranges(2))};
    size_t referenced = 0, differing = 0;
    int field_pairs[2] = {}, first_band = 0, last_band = 0;
    for (const paff::AnalyzedPicture& entry : expected) {
        const paff::Picture picture = paff::read_picture(directory, sequence, entry.source);
        paff::Record records[2];
        for (int r = 0; r < 2; ++r)
            records[r] = lanes[r].analyze(picture, sequence.settings, entry.picture_count, entry.missed);
        if (!records[1].reference_valid) continue;
        ++referenced;
        const bool differs = records[0].bytes() != records[1].bytes();
        differing += differs;
        if (generated.range == 2 && !differs)
            bench.fail(text("source picture %d: the model's R1 and R2 records are equal", entry.source));

        for (int r = 0; r < 2; ++r) {
            field_pairs[r] += records[r].field_pair;
            const char wanted = generated.decision[r + 1];
            if (wanted && records[r].field_pair != (wanted == 'f'))
                bench.fail(text("source picture %d: the model at R%d decides %s, the case expects %s", entry.source,
                                r + 1, records[r].field_pair ? "field pair" : "frame",
                                wanted == 'f' ? "field pair" : "frame"));
        }

        // blocks U, L, T, B whose winning inter cost is the block cost
        const std::vector<paff::RegionDetail>& regions = records[1].regions;
        const size_t per_band = size_t(records[1].width / 16);
        for (size_t rx = 0; rx < per_band; ++rx) {
            const paff::RegionDetail& first = regions[rx];
            const paff::RegionDetail& last = regions[regions.size() - per_band + rx];
            auto used = [](const paff::RegionDetail& detail, int k) {
                return detail.inter_cost[k] <= detail.intra_cost[k];
            };
            first_band += first.winner[0].dy < -8 && used(first, 0);
            last_band += last.winner[1].dy > 8 && used(last, 1);
            for (int k = 2; k < 4; ++k) {
                first_band += first.winner[k].dy < -4 && used(first, k);
                last_band += last.winner[k].dy > 4 && used(last, k);
            }
        }
    }
    printf("  model records at R1 and R2 differ in %zu of %zu pictures with a reference, field pair in %d at R1 and "
           "%d at R2, R2-only rows in %d winners of the first band and %d of the last\n",
           differing, referenced, field_pairs[0], field_pairs[1], first_band, last_band);
    if (referenced == 0) bench.fail("the case has no picture with a reference");
    if (generated.clamp_first && first_band == 0)
        bench.fail("no R2 winner of the first band reads a row that only R2 reaches");
    if (generated.clamp_last && last_band == 0)
        bench.fail("no R2 winner of the last band reads a row that only R2 reaches");
}
