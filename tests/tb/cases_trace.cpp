#include "trace_check.h"

namespace {

uint32_t control_word(int lane_field, int trigger, bool arm) {
    return uint32_t(trigger) << 4 | uint32_t(lane_field) << 1 | (arm ? 1u : 0u);
}

size_t count_type(const std::vector<DevicePacket>& packets, size_t from, size_t to, uint8_t type) {
    size_t count = 0;
    for (size_t index = from; index < to && index < packets.size(); ++index) count += packets[index].type == type;
    return count;
}

// Waits for the header of the next dump and reads TRACE_STATUS behind it.
// The answer must be the packet right after the dump, and the status must
// show the upload. With `arm` an arming write of lane 0 is sent instead,
// which the uploading unit ignores.
void read_behind_dump(Bench& bench, TraceCheck& trace, Time timeout, bool arm = false) {
    bool seen = false;
    bench.host.on_header = [&seen](uint8_t type) { seen |= type == 0x91; };
    bench.run_until([&seen] { return seen; }, timeout);
    bench.host.on_header = nullptr;
    if (!seen) {
        bench.fail("no trace dump header on the link");
        return;
    }
    const size_t dumps = trace.dumps.size();
    if (arm) {
        const Answer answer = trace.access(true, TRACE_CONTROL, control_word(0, TRIGGER_AT_ONCE, true));
        if (answer.status != 0) bench.fail(text("arming write during the upload answered %u", answer.status));
    } else {
        const Answer answer = trace.access(false, TRACE_STATUS, 0);
        if (answer.status != 1 || answer.data != (TRACE_UPLOADING | TRACE_FULL | TRACE_TRIGGERED))
            bench.fail(text("TRACE_STATUS read during the upload: status %u data %x, expected 1 and e",
                            answer.status, answer.data));
    }
    if (trace.dumps.size() != dumps + 1) {
        bench.fail("the answer behind the dump arrived before the dump had ended");
        return;
    }
    const size_t at = trace.dumps.back().packet;
    if (at + 1 >= bench.packets.size() || bench.packets[at + 1].type != 0x81)
        bench.fail("the packet after the trace dump is not the waiting answer");
}

// Arms, checks the read-back, takes the dump with an answer behind it and
// checks the registers after the upload.
void take_dump(Bench& bench, TraceCheck& trace, int lane_field, int trigger, unsigned position, unsigned match,
               Time timeout, bool arm_during_upload = false) {
    trace.arm(lane_field, trigger, position, match);
    const uint32_t control = trace.read(TRACE_CONTROL);
    if (control != control_word(lane_field == 3 ? 2 : lane_field, trigger, true))
        bench.fail(text("TRACE_CONTROL reads %02x after arming lane %d with trigger %d", control, lane_field,
                        trigger));
    read_behind_dump(bench, trace, timeout, arm_during_upload);
    trace.expect_status(TRACE_FULL | TRACE_TRIGGERED, "after the upload");
    if (trace.read(TRACE_CONTROL) & 1) bench.fail("TRACE_CONTROL bit 0 still set after the upload");
}

void expect_records_between(Run& run, size_t from, size_t to, const char* what) {
    const std::vector<DevicePacket>& packets = run.bench.packets;
    size_t records[3] = {};
    for (size_t index = from; index < to && index < packets.size(); ++index)
        if (packets[index].type == 0x90 && !packets[index].aborted && !packets[index].payload.empty()) {
            const size_t channel = packets[index].payload[packets[index].payload.size() - 28];
            if (channel < 3) ++records[channel];
        }
    for (int c = 0; c < 3; ++c)
        if (records[c] == 0) run.bench.fail(text("no record of channel %d %s", c, what));
}

// Each lane in turn with another trigger, all three ports capturing. Lane
// value 3 reads back as lane 2, and an arming write while armed changes
// only the read-back.
void trace_lanes(Bench& bench, const std::vector<int>& lanes) {
    const int pictures = 4 + 4 * int(lanes.size());
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, pictures);
    TraceCheck trace(run);
    run.bring_up();
    trace.expect_status(0, "after power-up");
    run.start();
    run.wait_records(0, 1, 10000 * us);

    const Time timeout = 6 * run.picture_period();
    size_t previous = 0;
    for (int lane_field : lanes) {
        switch (lane_field) {
        case 0:
            trace.arm(0, TRIGGER_PICTURE_START, 100);
            trace.write(TRACE_CONTROL, control_word(1, TRIGGER_AT_ONCE, true));
            if (trace.read(TRACE_CONTROL) != control_word(1, TRIGGER_AT_ONCE, true))
                bench.fail("an arming write while armed does not change the read-back");
            if ((trace.read(TRACE_STATUS) & (TRACE_ARMED | TRACE_FULL)) != TRACE_ARMED)
                bench.fail("TRACE_STATUS does not show the unit armed after the ignored arming");
            read_behind_dump(bench, trace, timeout);
            trace.expect_status(TRACE_FULL | TRACE_TRIGGERED, "after the upload");
            break;
        case 1:
            take_dump(bench, trace, 1, TRIGGER_REGION, 3000, 30, timeout);
            break;
        case 2:
            take_dump(bench, trace, 2, TRIGGER_AT_ONCE, 500, 0, timeout, true);
            bench.run_for(200 * us);
            if (trace.dumps.size() != 1) bench.fail("an arming write during the upload sent a dump");
            break;
        default:
            take_dump(bench, trace, 3, TRIGGER_PICTURE_START, 7000, 0, timeout);
            break;
        }
        if (bench.failed()) break;
        if (previous)
            expect_records_between(run, previous, trace.dumps.back().packet,
                                   text("between the dump of lane %d and the one before", lane_field).c_str());
        previous = trace.dumps.back().packet;
    }

    run.finish(true);
    expect_records_between(run, previous, bench.packets.size(), "after the last dump");
    trace.verify();
}

void trace_lanes_low(Bench& bench) {
    trace_lanes(bench, {0, 1});
}

void trace_lanes_high(Bench& bench) {
    trace_lanes(bench, {2, 3});
}

// A stop before the trigger and one after it send no dump, a write to
// TRACE_STATUS changes nothing, and the unit arms again afterwards.
void trace_disarm(Bench& bench) {
    Run run(bench, 256, 64, 8);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 8);
    TraceCheck trace(run);
    run.bring_up();
    run.start();
    run.wait_records(1, 1, 10000 * us);

    // before the trigger, with a trigger value that never fires
    trace.arm(1, 9, 200);
    trace.forget();
    bench.run_for(50 * us);
    trace.expect_status(TRACE_ARMED, "armed with trigger 9");
    trace.write(TRACE_STATUS, 0xF);
    trace.expect_status(TRACE_ARMED, "after a write to TRACE_STATUS");
    trace.write(TRACE_CONTROL, control_word(1, 9, false));
    trace.expect_status(0, "after the stop before the trigger");

    // after the trigger, well inside the 6,144 samples
    trace.arm(2, TRIGGER_AT_ONCE, 0);
    trace.forget();
    trace.write(TRACE_CONTROL, control_word(2, TRIGGER_AT_ONCE, false));
    trace.expect_status(TRACE_TRIGGERED, "after the stop behind the trigger");
    if (trace.read(TRACE_CONTROL) != control_word(2, TRIGGER_AT_ONCE, false))
        bench.fail("TRACE_CONTROL does not read back the stop write");

    // no dump, then a whole one from the next arming
    bench.run_for(300 * us);
    if (!trace.dumps.empty()) bench.fail("a stopped recording sent a dump");
    const size_t before = bench.packets.size();
    take_dump(bench, trace, 0, TRIGGER_REGION, 6143, 5, 6 * run.picture_period());
    bench.run_for(2 * run.picture_period());
    if (count_type(bench.packets, before, bench.packets.size(), 0x91) != 1)
        bench.fail("one arming sent more than one dump");

    // a dump cut by a fifo reset is dropped, and the unit arms again
    trace.expect_status(TRACE_FULL | TRACE_TRIGGERED, "before the fifo reset");
    LinkResync link(bench);
    trace.arm(1, TRIGGER_AT_ONCE, 0);
    trace.forget();
    bench.run_until([&link] { return link.holding(0x91); }, 3000 * us);
    if (!link.holding(0x91)) bench.fail("no dump reached the link");
    bench.run_for(100 * us);
    const size_t dumps = trace.dumps.size();
    link.resync = true;
    run.reset(FIFO);
    const size_t cut = link.dropped;

    // the rest of the dump is read out and dropped at about a byte per core cycle
    const Time answer = bench.now;
    uint32_t status = 0;
    while ((status = trace.read(TRACE_STATUS)) != (TRACE_FULL | TRACE_TRIGGERED) && bench.now < answer + 3000 * us)
        bench.run_for(50 * us);
    if (status != (TRACE_FULL | TRACE_TRIGGERED))
        bench.fail(text("TRACE_STATUS %x 3 ms after the fifo reset cut the dump, expected 6", status));
    printf("  cut dump of %zu bytes on the link, unit idle within %.0f us of the reset answer\n", cut,
           double(bench.now - answer) * 1e-6);
    bench.run_until([&link] { return link.empty(); }, 1000 * us);
    link.release();
    if (trace.dumps.size() != dumps || cut == 0) bench.fail("the dump was not cut by the fifo reset");
    if (link.dropped != cut) bench.fail("bytes outside a packet after the fifo reset");
    take_dump(bench, trace, 2, TRIGGER_AT_ONCE, 0, 0, 6 * run.picture_period());

    run.finish(true);
    trace.verify();
}

// Armed across a core reset, which clears the unit and its registers, then
// a dump cut on the link by a second core reset.
void trace_core_reset(Bench& bench) {
    Run run(bench, 256, 64, 16);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 16);
    TraceCheck trace(run);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;
    run.wait_records(1, 1, 10000 * us);

    // armed and never triggered at the reset
    trace.arm(1, 15, 700, 17);
    trace.forget();
    run.reset(CORE);
    run.core_reset_seen();
    trace.expect_status(0, "after the core reset");
    const uint32_t control = trace.read(TRACE_CONTROL), position = trace.read(TRACE_POSITION),
                   match = trace.read(TRACE_MATCH);
    if (control || position || match)
        bench.fail(text("trace registers after the core reset: control %x position %u match %u", control, position,
                        match));
    run.reprogram_after_core_reset();
    take_dump(bench, trace, 1, TRIGGER_PICTURE_START, 1000, 0, 8 * run.picture_period());

    // a dump held on the link by the host and cut by the reset
    trace.arm(0, TRIGGER_AT_ONCE, 0);
    trace.forget();
    bool seen = false;
    bench.host.on_header = [&bench, &seen](uint8_t type) {
        if (type != 0x91 || seen) return;
        seen = true;
        bench.bridge.hold_txe = true;
    };
    bench.run_until([&seen] { return seen; }, 3000 * us);
    bench.host.on_header = nullptr;
    if (!seen) {
        bench.fail("no dump reached the link");
        return;
    }
    const uint64_t aborted = bench.host.aborted_packets;
    const size_t dumps = trace.dumps.size(), packets = bench.packets.size();
    bench.host.send(true, RESET_COMMAND, CORE);
    bench.run_for(30 * us);

    // The ports stop at the reset, but the answer comes only after the
    // aborted dump has been filled out to its declared length (1.15 ms).
    run.core_reset_seen();
    bench.bridge.hold_txe = false;
    if (!bench.run_until([&bench] { return bench.host.answered(); }, 3000 * us))
        bench.fail("no answer to the core reset behind the held dump");
    if (bench.host.aborted_packets != aborted + 1 || bench.packets.size() < packets + 2 ||
        bench.packets[packets].type != 0x91 || !bench.packets[packets].aborted)
        bench.fail("the held dump was not closed as aborted right before the reset answer");
    trace.expect_status(0, "after the reset that cut the dump");
    run.reprogram_after_core_reset();

    run.finish(false);
    if (trace.dumps.size() != dumps) bench.fail("a dump arrived after the reset that cut it");
    trace.verify();
}

// Ends a case before the sources run out. Every picture that completed a
// margin before now must have its record, and the rest of the channels in
// `backlog` may still wait in the ring.
void end_early(Run& run, Time margin, int backlog) {
    Bench& bench = run.bench;
    for (int n = 0; n < 3; ++n)
        for (PortPicture& entry : bench.video[n].log)
            if (!entry.matched && (n == backlog || entry.state != PortPicture::complete ||
                                   entry.end + margin > bench.now))
                entry.may_be_lost = true;
    run.checker->finish();
}

// The traced lane stays disabled until its ring is full and capture pauses.
// The unit is armed then, and the first picture the lane takes is the
// trigger. Port 2 runs with the shortest blanking to fill its ring sooner,
// which its lane still outpaces.
void trace_ring_full(Bench& bench) {
    const int pictures = SLOTS + 4;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, pictures);
    bench.video[2].format.field_blank = 6;
    TraceCheck trace(run);
    run.bring_up();
    bench.write(channel_register(2, LANE_CONTROL), 0);

    // pictures skipped while the ring is full carry no record
    uint32_t paused_at = 0, resumed_at = 0;
    trace.also = [&](const DevicePacket& packet) {
        if (packet.aborted || packet.type != 0x92 || packet.payload[0] != 2) return;
        const uint32_t count = uint32_t(packet.payload[2]) | uint32_t(packet.payload[3]) << 8 |
                               uint32_t(packet.payload[4]) << 16 | uint32_t(packet.payload[5]) << 24;
        if (packet.payload[1] == 3 && !paused_at) paused_at = count;
        if (packet.payload[1] == 4 && !resumed_at) {
            resumed_at = count;
            for (PortPicture& entry : bench.video[2].log)
                if (entry.count >= paused_at && entry.count < resumed_at) entry.may_be_lost = true;
        }
    };
    run.start();

    const Time limit = run.picture_period() * Time(pictures + 2);
    if (!bench.run_until([&paused_at] { return paused_at != 0; }, limit)) {
        bench.fail("capture of channel 2 never paused");
        return;
    }
    if (!(trace.read(channel_register(2, PORT_STATUS)) & 8)) bench.fail("PORT_STATUS 2 does not show the pause");
    trace.arm(2, TRIGGER_PICTURE_START, 300).known_index = 300;
    bench.run_for(100 * us);
    trace.expect_status(TRACE_ARMED, "on the idle lane of a full ring");

    // the lane has seen no picture yet, so its first start is the trigger
    trace.write(channel_register(2, LANE_CONTROL), 1);
    read_behind_dump(bench, trace, 2 * run.picture_period());
    if (!bench.run_until([&resumed_at] { return resumed_at != 0; }, limit)) bench.fail("capture never resumed");
    run.wait_records(2, 4, limit);

    end_early(run, 3 * run.picture_period(), 2);
    trace.verify();
    if (run.checker->matched[2].empty() || run.checker->matched[2][0].picture_count != 0)
        bench.fail("the first record of channel 2 is not picture count 0");
}

// The source of the traced lane loses its syncs in picture 2 for 2 ms. The
// source loss trigger fires on it, and an arming during the gap keeps the
// idle lane up to the picture start after the source returns.
void trace_source_pulled(Bench& bench) {
    Run run(bench, 256, 64, 7);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 7);
    using E = SourceEvent;
    bench.video[1].events = {{E::loss, 2, 0, 12, false}, {E::return_at_start, 4, 0, 0, false}};
    bench.video[1].loss_gap = 2000 * us;
    TraceCheck trace(run);
    run.bring_up();
    run.start();

    // armed at the start of picture 2, about 100 us before the loss
    if (!wait_started(bench, 1, 2, 3000 * us)) {
        bench.fail("source 1 never reached picture 2");
        return;
    }
    const uint64_t losses = bench.video[1].losses;
    trace.arm(1, TRIGGER_SOURCE_LOSS, 1000).known_index = 1000;
    if (bench.video[1].losses != losses) bench.fail("the source was lost before the arming ended");
    read_behind_dump(bench, trace, 3000 * us);
    run.expect_events(1, 1, 1);

    // the loss event is raised with the trigger sample and leaves ahead of the dump
    size_t event = bench.packets.size();
    for (size_t index = 0; index < bench.packets.size() && event == bench.packets.size(); ++index) {
        const DevicePacket& packet = bench.packets[index];
        if (packet.type == 0x92 && !packet.aborted && packet.payload[0] == 1 && packet.payload[1] == 1) event = index;
    }
    if (trace.dumps.empty() || event > trace.dumps.back().packet)
        bench.fail("the source loss event of channel 1 did not arrive before the dump");

    // the whole store before the first picture after the return
    if (started(bench, 1, 4)) bench.fail("source 1 returned before the idle lane was armed");
    trace.arm(1, TRIGGER_PICTURE_START, 6143).known_index = 6143;
    if (!trace.wait_dumps(2, 3000 * us)) return;

    run.finish(true);
    trace.verify();
}

CaseRegistration registrations[] = {
    Case{"trace_lanes_low", false, {}, trace_lanes_low},
    Case{"trace_lanes_high", false, {}, trace_lanes_high},
    Case{"trace_disarm", false, {}, trace_disarm},
    Case{"trace_core_reset", false, {}, trace_core_reset},
    Case{"trace_ring_full", false, {}, trace_ring_full},
    Case{"trace_source_pulled", false, {}, trace_source_pulled},
};

}  // namespace
