#include "harness.h"

namespace {

// reset pulse of the reset controller, 64 cycles of the 25 MHz reference
constexpr Time RESET_PULSE = 2560 * ns;

constexpr uint16_t LANE_STATUS = 0x0F;

Answer answer_of(const DevicePacket& packet) {
    const auto& p = packet.payload;
    Answer answer;
    answer.sequence = p[0];
    answer.status = p[1];
    answer.address = uint16_t(p[2] | p[3] << 8);
    answer.data = uint32_t(p[4] | p[5] << 8 | p[6] << 16 | uint32_t(p[7]) << 24);
    answer.time = packet.time;
    return answer;
}

struct ResetAccess {
    Answer reset;
    Answer access;
    Time command_taken = 0;
    Time placed = 0;
    Time first_byte = 0;
};

// A reset command that includes the fifo domain, and a request placed in the
// bridge `delay` after the device has taken the command. The request waits in
// the bridge while the receiver is in reset and is read as soon as it leaves
// it. Without the fifo domain the receiver would drop the request, because the
// command is still outstanding.
ResetAccess reset_with_access(Run& run, int mask, bool write, uint16_t address, uint32_t data, Time delay,
                              const std::function<void()>& on_reset_answer = nullptr) {
    Bench& bench = run.bench;
    Host& host = bench.host;
    ResetAccess result;
    uint8_t reset_sequence = 0, access_sequence = 0;
    bool reset_seen = false, access_seen = false;

    auto forward = bench.on_packet;
    bench.on_packet = [&](const DevicePacket& packet) {
        if (packet.type == 0x81 && !packet.aborted) {
            const Answer answer = answer_of(packet);
            if (!reset_seen && answer.sequence == reset_sequence && answer.address == RESET_COMMAND) {
                reset_seen = true;
                result.reset = answer;
                if (on_reset_answer) on_reset_answer();
            } else if (access_sequence && answer.sequence == access_sequence && answer.address == address) {
                access_seen = true;
                result.access = answer;
            }
        }
        if (forward) forward(packet);
    };

    // the reset answer arrives after the request behind it has been sent, so it is stale to the host
    const bool stale = host.allow_stale;
    host.allow_stale = true;
    if (host.outstanding()) host.forget_outstanding();
    reset_sequence = host.send(true, RESET_COMMAND, uint32_t(mask));
    if (!bench.run_until([&bench] { return bench.bridge.to_device.empty(); }, 20 * us))
        bench.fail(text("reset command %02x not taken from the bridge", mask));
    result.command_taken = bench.now;
    bench.run_for(delay);

    const uint64_t taken = bench.bridge.bytes_to_device;
    host.forget_outstanding();
    result.placed = bench.now;
    access_sequence = host.send(write, address, data);
    bench.run_until([&bench, taken] { return bench.bridge.bytes_to_device > taken; }, 400 * us);
    result.first_byte = bench.now;
    if (!bench.run_until([&] { return reset_seen && access_seen; }, 400 * us))
        bench.fail(text("reset %02x: answers missing, reset %d, access to %04x %d", mask, int(reset_seen), address,
                        int(access_seen)));
    host.forget_outstanding();
    host.allow_stale = stale;
    bench.on_packet = forward;

    if (reset_seen && result.reset.status != 0)
        bench.fail(text("RESET_COMMAND %02x answered with status %u", mask, result.reset.status));
    if (!reset_seen || !access_seen) {
        result.reset.status = 0xFF;
        result.access.status = 0xFF;
    }
    return result;
}

void reset_pixel(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 6);
    run.bring_up();
    run.start();

    run.wait_records(1, 1, 10000 * us);
    run.wait_line(1, 0, 8, 5000 * us);
    run.reset(PIXEL0 << 1);
    bench.video[1].new_epoch(bench.now);
    run.checker->new_epoch(1);
    const Answer format = bench.access(false, channel_register(1, PORT_FORMAT), 0);
    if (format.status != 1 || format.data != (uint32_t(run.height / 2) << 16 | uint32_t(run.width)))
        bench.fail(text("PORT_FORMAT right after the pixel reset: status %u data %08x", format.status, format.data));
    run.finish(true);

    // the first record of the new count starts at 0 and carries the broken picture
    const auto& records = run.checker->records[1];
    size_t first = 1;
    while (first < records.size() && records[first].picture_count > records[first - 1].picture_count) ++first;
    if (first >= records.size())
        bench.fail("channel 1: no record with the count started again after the pixel reset");
    else if (records[first].picture_count != 0 || records[first].missed != 1)
        bench.fail(text("channel 1: first record after the reset has count %u and %u missed, expected 0 and 1",
                        records[first].picture_count, records[first].missed));
}

void reset_memory(Bench& bench) {
    Run run(bench, 256, 64, 7);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 7);
    run.bring_up();
    run.start();

    run.wait_records(0, 2, 10000 * us);
    run.wait_line(0, 0, 10, 5000 * us);
    const size_t before[3] = {run.checker->records[0].size(), run.checker->records[1].size(),
                              run.checker->records[2].size()};
    const uint64_t initializations = bench.sdram.initializations;
    const Answer reset = run.reset(MEMORY);
    const Answer ring = bench.access(false, channel_register(0, RING_STATUS), 0);
    if (ring.status != 1 || (ring.data & 0x1F) != 0 || (ring.data >> 8 & 0x1F) < SLOTS - 1)
        bench.fail(text("RING_STATUS right after the memory reset: status %u data %08x, expected an empty ring",
                        ring.status, ring.data));
    run.checker->memory_or_core_reset(bench.now);
    run.checker->rings_emptied();
    run.may_lose_before(bench.now);
    for (int n = 0; n < 3; ++n) run.checker->new_epoch(n);
    run.debug_check(133900000, 0x0DDBA11u);

    run.finish(false);
    if (bench.sdram.initializations <= initializations) bench.fail("the SDRAM was not initialized again");
    for (int c = 0; c < 3; ++c) {
        const auto& records = run.checker->records[c];
        for (size_t index = before[c]; index < records.size(); ++index) {
            if (records[index].time < reset.time + 300 * us && records[index].reference_valid) continue;
            if (records[index].reference_valid)
                bench.fail(text("channel %d: first record analyzed after the memory reset has reference valid", c));
            break;
        }
    }
}

void reset_core(Bench& bench) {
    Run run(bench, 256, 64, 8);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 8);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;

    run.wait_records(0, 2, 10000 * us);
    run.wait_line(0, 0, 10, 5000 * us);
    bench.write(SCRATCH, 0x13579BDF);
    const size_t before[3] = {run.checker->records[0].size(), run.checker->records[1].size(),
                              run.checker->records[2].size()};
    run.reset(CORE);
    const Answer scratch = bench.access(false, SCRATCH, 0);
    if (scratch.status != 1 || scratch.data != 0)
        bench.fail(text("SCRATCH right after the core reset: status %u data %08x, expected 1 and 0", scratch.status,
                        scratch.data));
    run.core_reset_seen();
    if (bench.read(channel_register(0, PORT_CONTROL)) != 0) bench.fail("PORT_CONTROL survived the core reset");
    if (bench.read(channel_register(0, SETTINGS_STATUS)) != 0) bench.fail("SETTINGS_STATUS survived the core reset");
    run.reprogram_after_core_reset();

    run.finish(false);
    for (int c = 0; c < 3; ++c) {
        const auto& records = run.checker->records[c];
        for (size_t index = before[c]; index < records.size(); ++index) {
            if (records[index].time < scratch.time) continue;
            if (records[index].reference_valid)
                bench.fail(text("channel %d: first record after the core reset has reference valid", c));
            break;
        }
    }
}

void reset_fifo(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 6);
    run.bring_up();
    run.start();

    run.wait_records(1, 2, 10000 * us);
    bench.write(SCRATCH, 0x2468ACE0);
    bench.host.allow_crc_failures = true;

    // the request is placed while the receiver is in reset, which starts within 0.5 us of the command
    const ResetAccess reset = reset_with_access(run, FIFO, false, SCRATCH, 0, 1 * us, [&bench, &run] {
        run.may_lose_before(bench.now - run.picture_period() / 2);
        for (int n = 0; n < 3; ++n) run.checker->new_epoch(n);
    });
    if (reset.access.status != 1 || reset.access.data != 0x2468ACE0)
        bench.fail(text("SCRATCH right behind the fifo reset: status %u data %08x", reset.access.status,
                        reset.access.data));
    const Time wait = reset.first_byte - reset.command_taken;
    if (wait < RESET_PULSE)
        bench.fail(text("the bridge byte was taken %.3f us after the fifo reset command, inside the reset",
                        double(wait) * 1e-6));
    if (wait > RESET_PULSE + 1 * us)
        bench.fail(text("the bridge byte waited %.3f us after the fifo reset command", double(wait) * 1e-6));
    printf("  fifo reset: request placed at +%.3f us, first byte taken at +%.3f us\n",
           double(reset.placed - reset.command_taken) * 1e-6, double(wait) * 1e-6);
    bench.host.allow_stale = true;
    run.finish(false);
    if (bench.host.crc_failures > 1)
        bench.fail(text("%llu CRC failures after the fifo reset, the cut packet explains one",
                        (unsigned long long)bench.host.crc_failures));

    // at most the record in flight is lost
    for (int c = 0; c < 3; ++c) {
        int lost = 0;
        for (const PortPicture& entry : bench.video[c].log) lost += entry.state == PortPicture::complete && !entry.matched;
        if (lost > 1) bench.fail(text("channel %d: %d records lost across the fifo reset", c, lost));
    }
}

// The board pin resets every domain, the reset controller included, while
// all ports capture and the lanes read. A request placed in the bridge during
// the reset must wait until the fifo domain leaves it and be taken at once.
// the first record of each channel after the board reset starts without a reference
void check_records_after_board_reset(Bench& bench, Run& run, const size_t (&before)[3], Time released) {
    for (int c = 0; c < 3; ++c) {
        const auto& records = run.checker->records[c];
        size_t index = before[c];
        while (index < records.size() && records[index].time < released) ++index;
        if (index >= records.size())
            bench.fail(text("channel %d: no record after the board reset", c));
        else if (records[index].reference_valid)
            bench.fail(text("channel %d: first record after the board reset has reference valid", c));
    }
}

void reset_board(Bench& bench) {
    Run run(bench, 256, 64, 8);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 8);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;
    bench.host.allow_crc_failures = true;
    bench.host.allow_stale = true;

    run.wait_records(0, 2, 10000 * us);
    run.wait_line(0, 0, 10, 5000 * us);
    bench.write(SCRATCH, 0x7E57B0A4);
    const size_t before[3] = {run.checker->records[0].size(), run.checker->records[1].size(),
                              run.checker->records[2].size()};
    const uint64_t initializations = bench.sdram.initializations;

    // the pin is low for 5 us, and the request waits in the bridge from the start
    bench.top->reset_n = 0;
    if (bench.host.outstanding()) bench.host.forget_outstanding();
    bench.host.send(false, SCRATCH, 0);
    const uint64_t taken = bench.bridge.bytes_to_device;

    // everything behind the pins starts again: port counts, settings, rings, the sdram
    run.core_reset_seen();
    run.may_lose_before(bench.now);
    run.checker->rings_emptied();
    for (int n = 0; n < 3; ++n) {
        bench.video[n].new_epoch(bench.now);
        run.checker->new_epoch(n);
    }

    bench.run_for(5 * us);
    bench.top->reset_n = 1;
    const Time released = bench.now;

    bench.run_until([&bench, taken] { return bench.bridge.bytes_to_device > taken; }, 100 * us);
    const Time wait = bench.now - released;
    if (bench.bridge.bytes_to_device == taken)
        bench.fail("the request waiting in the bridge was never taken after the board reset");
    else if (wait < RESET_PULSE)
        bench.fail(text("the bridge byte was taken %.3f us after the board reset pin rose, inside the reset",
                        double(wait) * 1e-6));
    else if (wait > RESET_PULSE + 1 * us)
        bench.fail(text("the bridge byte waited %.3f us after the board reset pin rose", double(wait) * 1e-6));
    printf("  board reset: first byte taken %.3f us after the pin rose\n", double(wait) * 1e-6);
    if (!bench.run_until([&bench] { return bench.host.answered(); }, 300 * us))
        bench.fail("no answer to the request placed during the board reset");
    else if (bench.host.answer().status != 1 || bench.host.answer().data != 0)
        bench.fail(text("SCRATCH behind the board reset: status %u data %08x, expected 1 and 0",
                        bench.host.answer().status, bench.host.answer().data));

    // the sdram is initialized again before the rings serve
    if (!bench.run_until([&bench, initializations] { return bench.sdram.initializations > initializations; },
                         400 * us))
        bench.fail("the SDRAM was not initialized again after the board reset");
    run.debug_check(133700000, 0xB0A4D000u ^ uint32_t(bench.now));
    bench.host.allow_crc_failures = false;
    bench.host.allow_stale = false;
    run.reprogram_after_core_reset();

    run.finish(false);
    check_records_after_board_reset(bench, run, before, released);
}

// SDRAM commands around a board reset, at the edge where the SDRAM registers them
struct Issued {
    Time time;
    SdramModel::Command command;
    unsigned ba, a;
};

// Board reset timing of the reset section of the specification, counted from
// the pin. The SDRAM registers a command half a memory cycle after it reaches
// the pad, because the forwarded clock is inverted. The release of the domains
// after the pin rises is bounded at the pins only to within 1 us, as for the
// request waiting in the bridge, so the precharge at cycle 130 gets that spread.
constexpr Time MEMORY_CYCLE = 8 * ns;
constexpr Time LAST_COMMAND = 9 * MEMORY_CYCLE + MEMORY_CYCLE / 2;
constexpr Time DRAIN_PRECHARGE = 20 * MEMORY_CYCLE + MEMORY_CYCLE / 2;
constexpr Time MEMORY_RESET_ENTERED = 310 * ns + MEMORY_CYCLE;
constexpr Time EARLY_PRECHARGE = RESET_PULSE + 130 * MEMORY_CYCLE;
constexpr Time EARLY_PRECHARGE_SPREAD = 1 * us;
constexpr Time INITIALIZATION_WAIT = 25000 * MEMORY_CYCLE;
constexpr int INITIALIZATION_REFRESHES = 8;

bool precharge_all(const Issued& entry) {
    return entry.command == SdramModel::precharge && (entry.a & 0x400);
}

std::string describe(const Issued& entry, Time from) {
    return text("%s (ba %u, a %04x) at %+.3f us", SdramModel::name(entry.command), entry.ba, entry.a,
                (double(entry.time) - double(from)) * 1e-6);
}

// While the pin is low, commands decided before the request are followed by
// one PRECHARGE ALL and nothing else. Each command is judged as it comes, ahead
// of the SDRAM model's own checks, which stop the case.
struct EntryCheck {
    Time asserted = 0;
    bool drained = false;
    bool reported = false;

    void command(Bench& bench, const Issued& entry) {
        const Time after = entry.time - asserted;
        if (precharge_all(entry) && !drained && after <= DRAIN_PRECHARGE) {
            printf("  board reset: drain %s from the fall of the pin\n", describe(entry, asserted).c_str());
            drained = true;
        } else if ((drained || after > LAST_COMMAND) && !reported) {
            reported = true;
            bench.fail("SDRAM " + describe(entry, asserted) + " from the fall of the board reset pin, expected " +
                       (drained ? std::string("nothing after the drain")
                                : text("one PRECHARGE ALL within %.0f ns", double(DRAIN_PRECHARGE) * 1e-3)));
        }
    }
};

// After the pin rises come the precharge at cycle 130, the wait, PRECHARGE
// ALL, 8 REFRESH and MODE.
void check_board_reset_commands(Bench& bench, const std::vector<Issued>& issued, Time released) {
    size_t index = 0;
    while (index < issued.size() && issued[index].time < released) ++index;

    enum { early, waiting, refreshing, setting_mode } step = early;
    int refreshes = 0;
    bool done = false;
    for (; index < issued.size() && !done; ++index) {
        const Issued& entry = issued[index];
        const Time after = entry.time - released;
        if (step == early && precharge_all(entry) && after >= EARLY_PRECHARGE &&
            after <= EARLY_PRECHARGE + EARLY_PRECHARGE_SPREAD) {
            printf("  board reset: early %s from the rise of the pin\n", describe(entry, released).c_str());
            step = waiting;
        } else if (step == waiting && precharge_all(entry) && after >= RESET_PULSE + INITIALIZATION_WAIT) {
            printf("  board reset: initialization %s from the rise of the pin\n", describe(entry, released).c_str());
            step = refreshing;
        } else if (step == refreshing && entry.command == SdramModel::refresh) {
            if (++refreshes == INITIALIZATION_REFRESHES) step = setting_mode;
        } else if (step == setting_mode && entry.command == SdramModel::mode) {
            done = true;
        } else {
            const char* expected[] = {"the precharge 130 cycles after the reset", "the 200 us wait",
                                      "8 REFRESH", "MODE"};
            bench.fail("SDRAM " + describe(entry, released) + " from the rise of the board reset pin, expected " +
                       expected[step]);
            return;
        }
    }
    if (!done) bench.fail("the initialization after the board reset did not complete");
}

// The board pin held low past tRAS max, entered with every port in active
// video, every lane analyzing and a bank open. The controller must close the
// banks with one PRECHARGE ALL as the reset is entered and issue nothing more
// until the initialization after the reset.
void reset_board_long(Bench& bench) {
    Run run(bench, 256, 64, 8);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, 8);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;
    bench.host.allow_crc_failures = true;
    bench.host.allow_stale = true;
    SdramModel& sdram = bench.sdram;

    run.wait_records(0, 2, 10000 * us);
    bench.write(SCRATCH, 0x7E57B0A5);

    // entry point
    auto capturing = [&bench] {
        for (const VideoSource& video : bench.video) {
            const int line = video.line() - video.format.field_blank;
            if (!video.sending() || line < 2 || line >= video.format.height / 2 - 2) return false;
        }
        return true;
    };
    auto open_banks = [&sdram] {
        unsigned mask = 0;
        for (unsigned bank = 0; bank < 4; ++bank) mask |= unsigned(sdram.bank_open(bank)) << bank;
        return mask;
    };
    bool entered = false;
    const Time give_up = bench.now + 10 * run.picture_period();
    while (!entered && bench.now < give_up) {
        if (!bench.run_until(capturing, run.picture_period())) continue;
        int busy = 0;
        for (int c = 0; c < 3; ++c) busy += bench.read(channel_register(c, LANE_STATUS)) >> 1 & 1;
        entered = busy == 3 && bench.run_until([&] { return capturing() && open_banks() != 0; }, 2 * us);
        if (!entered) bench.run_for(20 * us);
    }
    if (!entered) {
        bench.fail("no moment with every port in active video, every lane analyzing and a bank open");
        return;
    }
    const unsigned open_at_entry = open_banks();
    double oldest = 1e30;
    for (unsigned bank = 0; bank < 4; ++bank)
        if (open_at_entry >> bank & 1) oldest = std::min(oldest, sdram.activated(bank));

    const size_t before[3] = {run.checker->records[0].size(), run.checker->records[1].size(),
                              run.checker->records[2].size()};
    const uint64_t initializations = sdram.initializations;
    std::vector<Issued> issued;
    EntryCheck entry;
    sdram.on_command = [&](SdramModel::Command command, unsigned ba, unsigned a) {
        issued.push_back({bench.now, command, ba, a});
        if (!bench.top->reset_n) entry.command(bench, issued.back());
    };

    // pin low, with a request waiting in the bridge from the start
    const Time hold = Time(2.5 * sdram.timing.ras_max);
    bench.top->reset_n = 0;
    const Time asserted = bench.now;
    entry.asserted = asserted;
    if (bench.host.outstanding()) bench.host.forget_outstanding();
    bench.host.send(false, SCRATCH, 0);
    const uint64_t taken = bench.bridge.bytes_to_device;

    run.core_reset_seen();
    run.may_lose_before(bench.now);
    run.checker->rings_emptied();
    for (int n = 0; n < 3; ++n) {
        bench.video[n].new_epoch(bench.now);
        run.checker->new_epoch(n);
    }

    // the drain, then the memory reset holding CKE low and DQ released
    bool pins_reported = false;
    bench.run_until(
        [&] {
            if (!entry.drained && !entry.reported && bench.now > asserted + DRAIN_PRECHARGE) {
                entry.reported = true;
                bench.fail(text("no PRECHARGE ALL within %.0f ns of the fall of the board reset pin",
                                double(DRAIN_PRECHARGE) * 1e-3));
            }
            if (!pins_reported && bench.now > asserted + MEMORY_RESET_ENTERED &&
                (bench.top->sdram_cke || bench.top->sdram_dq__en)) {
                pins_reported = true;
                bench.fail(text("SDRAM CKE %u and DQ enable %08x %.3f us after the board reset pin fell",
                                unsigned(bench.top->sdram_cke), unsigned(bench.top->sdram_dq__en),
                                double(bench.now - asserted) * 1e-6));
            }
            return false;
        },
        hold);
    if (open_banks() != 0) bench.fail(text("banks %x still open at the end of the board reset", open_banks()));
    bench.top->reset_n = 1;
    const Time released = bench.now;
    printf("  board reset: pin low for %.1f us with banks %x open, the oldest activated %.3f us before\n",
           double(hold) * 1e-6, open_at_entry, (double(asserted) - oldest) * 1e-6);

    // the host link
    bench.run_until([&bench, taken] { return bench.bridge.bytes_to_device > taken; }, 100 * us);
    const Time wait = bench.now - released;
    if (bench.bridge.bytes_to_device == taken)
        bench.fail("the request waiting in the bridge was never taken after the board reset");
    else if (wait < RESET_PULSE || wait > RESET_PULSE + 1 * us)
        bench.fail(text("the bridge byte was taken %.3f us after the board reset pin rose, expected %.2f to %.2f us",
                        double(wait) * 1e-6, double(RESET_PULSE) * 1e-6, double(RESET_PULSE + 1 * us) * 1e-6));
    if (!bench.run_until([&bench] { return bench.host.answered(); }, 300 * us))
        bench.fail("no answer to the request placed during the board reset");
    else if (bench.host.answer().status != 1 || bench.host.answer().data != 0)
        bench.fail(text("SCRATCH behind the board reset: status %u data %08x, expected 1 and 0",
                        bench.host.answer().status, bench.host.answer().data));

    // the sdram is initialized again, and the first access follows the initialization
    if (!bench.run_until([&] { return sdram.initializations > initializations; }, 400 * us))
        bench.fail("the SDRAM was not initialized again after the board reset");
    run.debug_check(133600000, 0xB0A4E000u ^ uint32_t(bench.now));
    sdram.on_command = nullptr;
    check_board_reset_commands(bench, issued, released);

    bench.host.allow_crc_failures = false;
    bench.host.allow_stale = false;
    run.reprogram_after_core_reset();
    run.finish(false);
    check_records_after_board_reset(bench, run, before, released);
}

// Capture pauses on a full ring, then a core reset and a memory reset follow.
// The pause is reported once, and the memory reset ends it without a resume.
void reset_paused(Bench& bench) {
    const int pictures = SLOTS + 8;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, pictures);
    run.bring_up();
    bench.write(channel_register(0, LANE_CONTROL), 0);
    bench.host.allow_aborted = true;

    auto count_events = [&run](int code) {
        int seen = 0;
        for (const auto& event : run.checker->events) seen += event[0] == 0 && event[1] == code;
        return seen;
    };
    bench.video[0].start();

    const Time limit = run.picture_period() * Time(SLOTS + 3);
    if (!bench.run_until([&count_events] { return count_events(3) > 0; }, limit)) {
        bench.fail("capture never paused");
        return;
    }

    // pictures skipped while paused carry no record
    auto skipped_lost = [&bench] {
        for (PortPicture& entry : bench.video[0].log)
            if (!entry.matched) entry.may_be_lost = true;
    };

    // core reset while paused, the port enabled again in a skipped picture with the lane still off
    run.reset(CORE);
    run.core_reset_seen();
    run.checker->settings_reset();
    bench.write(channel_register(0, PORT_FORMAT), uint32_t(run.height / 2) << 16 | uint32_t(run.width));
    VideoSource& video = bench.video[0];
    const int stops = run.stops[0], first = video.format.field_blank + 4, last = video.format.field_lines() - 4;
    if (!bench.run_until(
            [&video, stops, first, last] {
                return video.disabled_starts > stops && video.field() == 1 && video.line() >= first &&
                       video.line() < last;
            },
            2000 * us))
        bench.fail("port 0 never reached field 2 of a skipped picture");
    bench.write(channel_register(0, PORT_CONTROL), 1);
    video.port_enabled = true;
    run.checker->new_epoch(0);
    bench.run_for(run.picture_period() * 2);
    if (!(bench.read(channel_register(0, PORT_STATUS)) & 8)) bench.fail("PORT_STATUS does not show the pause");
    if (count_events(3) != 1) bench.fail(text("%d pause events after the core reset, expected 1", count_events(3)));

    // memory reset while paused
    skipped_lost();
    run.reset(MEMORY);
    run.checker->memory_or_core_reset(bench.now);
    run.checker->rings_emptied();
    run.may_lose_before(bench.now);
    run.checker->new_epoch(0);
    run.checker->skip_started_before(0, bench.now);
    const RingStatus status = ring_status(bench, 0);
    if (status.free < SLOTS - 1) bench.fail(text("RING_STATUS shows %u free after the memory reset", status.free));
    bench.run_for(run.picture_period() * 2);
    if (count_events(4) != 0) bench.fail(text("%d resume events after the memory reset, expected 0", count_events(4)));
    if (bench.read(channel_register(0, PORT_STATUS)) & 8) bench.fail("PORT_STATUS shows a pause after the memory reset");

    bench.write(channel_register(0, LANE_CONTROL), 1);
    run.finish(false);
    if (count_events(3) != 1 || count_events(4) != 0)
        bench.fail(text("%d pause and %d resume events in the whole run, expected 1 and 0", count_events(3),
                        count_events(4)));
}

// Each lane is stopped with a different picture offered, so the read pointers
// of the three rings name different picture counts. A core reset then runs the
// three reclaims and the next three offers back to back, each descriptor read
// in the cycle after the one before.
void ring_descriptor_behind(Bench& bench) {
    Run run(bench, 256, 64, 9);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 9);
    run.bring_up();
    run.start();
    bench.host.allow_aborted = true;

    for (int c = 0; c < 3; ++c) {
        if (!run.wait_records(c, size_t(c) + 1, 10000 * us)) bench.fail(text("channel %d: too few records", c));
        bench.write(channel_register(c, LANE_CONTROL), 0);
    }
    bench.run_for(run.picture_period() * 2);
    for (int c = 0; c < 3; ++c) {
        const RingStatus status = ring_status(bench, c);
        if (status.committed < 1)
            bench.fail(text("channel %d: %u committed slots before the reset, expected a picture waiting", c,
                            status.committed));
    }
    const size_t before[3] = {run.checker->records[0].size(), run.checker->records[1].size(),
                              run.checker->records[2].size()};

    run.reset(CORE);
    const Time reset = bench.now;
    run.core_reset_seen();
    run.reprogram_after_core_reset();
    run.finish(false);

    // the offered picture of each channel is reclaimed, so its first record counts one more missed
    for (int c = 0; c < 3; ++c) {
        const MatchedRecord* record = first_record_after(run, c, reset);
        const auto& records = run.checker->records[c];
        if (!record || records.size() <= before[c]) {
            bench.fail(text("channel %d: no record after the core reset", c));
            continue;
        }
        const uint32_t expected = records[before[c] - 1].picture_count + 2;
        if (record->picture_count != expected || record->missed < 1)
            bench.fail(text("channel %d: first record after the reset has count %u and %u missed, expected %u and at "
                            "least 1",
                            c, record->picture_count, record->missed, expected));
    }
}

CaseRegistration registrations[] = {
    Case{"reset_pixel", false, {}, reset_pixel},
    Case{"reset_memory", false, {}, reset_memory},
    Case{"reset_core", false, {}, reset_core},
    Case{"reset_fifo", false, {}, reset_fifo},
    Case{"reset_board", false, {}, reset_board},
    Case{"reset_board_long", false, {}, reset_board_long},
    Case{"reset_paused", false, {}, reset_paused},
    Case{"ring_descriptor_behind", false, {}, ring_descriptor_behind},
};

}  // namespace
