#include "harness.h"

namespace {

constexpr uint16_t LANE_STATUS = 0x0F;
constexpr uint16_t RESULT_CONTROL = 0x0401;
constexpr uint32_t STALLED = 1u << 2;

// Register reads while the host holds TXE# high. Each read is sent while the
// answer before it is held on the link after its header, and the host then
// takes bytes only up to the header of the next packet. At the packet boundary
// the framer finds the new answer waiting and never starts a record, so no
// stream byte leaves during the hold.
class HeldLink {
public:
    explicit HeldLink(Bench& bench) : bench_(bench) {
        bench.host.allow_stale = true;
        bench.host.on_header = [this](uint8_t type) {
            if (bench_.bridge.hold_txe) return;
            header = type;
            bench_.bridge.hold_txe = true;
        };
    }
    ~HeldLink() {
        bench_.host.on_header = nullptr;
        bench_.host.allow_stale = false;
    }

    bool wait_hold(Time timeout) {
        return bench_.run_until([this] { return bench_.bridge.hold_txe; }, timeout);
    }

    size_t send(uint16_t address) {
        bench_.host.forget_outstanding();
        reads.push_back({bench_.host.send(false, address, 0), address, bench_.now});
        bench_.run_until([this] { return bench_.bridge.to_device.empty(); }, 20 * us);
        bench_.run_for(5 * us);
        return reads.size() - 1;
    }

    // rest of the packet on the link, then the next header
    bool pass() {
        header = 0;
        bench_.bridge.hold_txe = false;
        return wait_hold(50 * us) && header == 0x81;
    }

    // The answer stays on the link until the next pass or the release, so the
    // value is known only then.
    bool read(uint16_t address, size_t& index) {
        index = send(address);
        return pass();
    }

    bool release() {
        bench_.host.on_header = nullptr;
        bench_.bridge.hold_txe = false;
        const bool answered = bench_.run_until([this] { return bench_.host.answered(); }, 50 * us);
        bench_.host.allow_stale = false;
        return answered;
    }

    bool value(size_t index, uint32_t& data) const {
        for (const DevicePacket& packet : bench_.packets) {
            const auto& p = packet.payload;
            if (packet.type != 0x81 || packet.aborted || p[0] != reads[index].sequence) continue;
            data = uint32_t(p[4]) | uint32_t(p[5]) << 8 | uint32_t(p[6]) << 16 | uint32_t(p[7]) << 24;
            return p[1] == 1 && uint16_t(p[2] | p[3] << 8) == reads[index].address;
        }
        return false;
    }

    struct Read {
        uint8_t sequence;
        uint16_t address;
        Time sent;
    };
    std::vector<Read> reads;
    uint8_t header = 0;

private:
    Bench& bench_;
};

// Channel 0 alone at 256 x 64. After the first record the host holds TXE#
// high from the header of the second, with a read of LANE_STATUS queued behind
// it. That record and the answer are let through, and from then on only
// answers leave.
void lane_status_stall(Bench& bench) {
    const int pictures = 11;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, pictures);
    run.bring_up(false);
    bench.write(RESULT_CONTROL, 3);
    run.program_channel(0, true);
    const Time period = run.picture_period();
    const uint16_t lane_status = channel_register(0, LANE_STATUS), record_count = channel_register(0, RECORD_COUNT);
    bench.video[0].start();

    // hold at the second record
    if (!run.wait_records(0, 1, 4 * period)) {
        bench.fail("no record from channel 0 within four picture periods");
        return;
    }
    HeldLink link(bench);
    if (!link.wait_hold(2 * period) || link.header != 0x90) {
        bench.fail(text("the packet after the first record has type %02x, expected the second record", link.header));
        return;
    }
    const Time held = bench.now;
    const size_t start_status = link.send(lane_status);
    size_t start_count = 0;
    if (!link.pass() || !link.read(record_count, start_count)) {
        bench.fail("the read queued behind the second record was not answered on its own");
        return;
    }

    // Records 1 and 2 have left. The 512-word stream buffer takes records 3 to 5
    // whole (159 words each) and 35 words of record 6, record 7 closes and waits,
    // and record 8 is held once complete, so RECORD_COUNT stops at 7. Record 7
    // closes five picture periods after the hold began and record 8 one later.
    const uint32_t stalled_count = 7;
    const Time waiting = held + 5 * period + 300 * us;
    const Time settled = held + 6 * period + 400 * us;
    const Time times[5] = {waiting, settled, settled + 600 * us, settled + 1200 * us, settled + 2000 * us};
    size_t status_reads[5] = {}, count_reads[5] = {};
    for (int k = 0; k < 5; ++k) {
        bench.run_for(times[k] - bench.now);
        if (!link.read(lane_status, status_reads[k]) || !link.read(record_count, count_reads[k])) {
            const double at = double(bench.now - held) * 1e-9;
            bench.fail(link.header ? text("a packet of type %02x left %.1f ms into the hold, where only answers may "
                                          "leave",
                                          link.header, at)
                                   : text("no answer within 50 us of a read %.1f ms into the hold", at));
            return;
        }
    }

    // host takes bytes again
    if (!link.release()) bench.fail("the last read of the hold was not answered after the release");
    const Time released = bench.now;
    bench.run_for(20 * us);
    const uint32_t status_after = bench.read(lane_status);
    const uint32_t count_after = bench.read(record_count);

    // hold start
    uint32_t status = 0, count = 0;
    if (!link.value(start_status, status) || !link.value(start_count, count))
        bench.fail("no answer to the reads at the hold start");
    else if ((status & STALLED) || count != 2)
        bench.fail(text("LANE_STATUS 0x%x and RECORD_COUNT %u at the hold start, expected bit 2 clear and 2 records "
                        "closed, with the second record on the link and nothing waiting",
                        status, count));

    // record 7 waiting, then the stall
    for (int k = 0; k < 5; ++k) {
        const double at = double(link.reads[status_reads[k]].sent - held) * 1e-9;
        if (!link.value(status_reads[k], status) || !link.value(count_reads[k], count)) {
            bench.fail(text("no answer to the reads %.1f ms into the hold", at));
            continue;
        }
        if (k == 0) {
            if (count != stalled_count || (status & STALLED))
                bench.fail(text("LANE_STATUS 0x%x and RECORD_COUNT %u at %.1f ms into the hold, expected bit 2 clear "
                                "and %u records, with record %u waiting and the next one still being analyzed",
                                status, count, at, stalled_count, stalled_count));
            continue;
        }
        if (count != stalled_count)
            bench.fail(text("RECORD_COUNT %u at %.1f ms into the hold, expected it to stop at %u with the stream "
                            "buffer full, one record waiting and the next one complete",
                            count, at, stalled_count));
        if (!(status & STALLED))
            bench.fail(text("LANE_STATUS bit 2 clear while the lane is stalled on the result buffer: read 0x%x at "
                            "%.1f ms into the hold",
                            status, at));
    }

    // The bound covers the rest of the answer on the link and one record packet
    // at 30 MB/s (178 bytes, 5.9 us), after which the waiting record fits.
    if (status_after & STALLED)
        bench.fail(text("LANE_STATUS bit 2 still set 20 us after the host took bytes again, read 0x%x", status_after));
    if (count_after <= stalled_count)
        bench.fail(text("RECORD_COUNT %u 20 us after the host took bytes again, expected more than %u", count_after,
                        stalled_count));
    printf("  hold from %.3f ms for %.3f ms, then LANE_STATUS 0x%x and RECORD_COUNT %u\n", double(held) * 1e-9,
           double(released - held) * 1e-9, status_after, count_after);

    run.finish(true);
}

CaseRegistration registrations[] = {
    Case{"lane_status_stall", false, {}, lane_status_stall},
};

}  // namespace
