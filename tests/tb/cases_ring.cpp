#include "harness.h"

namespace {

// Core reset while picture 0 is being written, so the lane holds no slot. The
// reclaim after the reset finds no read slot and must still end the hold, or
// picture 0 is never offered.
void ring_reset_unread(Bench& bench) {
    Run run(bench, 256, 64, 6);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, 6);
    RingWatch ring(bench);
    run.bring_up();
    bench.video[0].start();
    bench.host.allow_aborted = true;

    if (!wait_started(bench, 0, 0, 5000 * us)) {
        bench.fail("picture 0 never started");
        return;
    }
    bench.run_for(40 * us + run.picture_period() / 4);
    if (ring.writes.empty()) bench.fail("no capture write of picture 0 before the reset");
    for (int slot = 0; slot < SLOTS; ++slot)
        if (ring.reads[slot] != 0) bench.fail(text("slot %d was read before the reset", slot));
    RingStatus status = ring_status(bench, 0);
    if (status.committed != 0 || status.free != SLOTS - 1)
        bench.fail(text("RING_STATUS before the reset shows %u committed and %u free, expected 0 and %d",
                        status.committed, status.free, SLOTS - 1));

    run.reset(CORE);
    const Time reset = bench.now;
    run.core_reset_seen();

    // picture 0 still ends and commits, and is offered to the disabled lane at once
    bench.run_for(run.picture_period());
    status = ring_status(bench, 0);
    if (status.committed != 0 || status.free != SLOTS - 1)
        bench.fail(text("RING_STATUS a picture after the reset shows %u committed and %u free, expected 0 and %d "
                        "with picture 0 offered",
                        status.committed, status.free, SLOTS - 1));

    run.reprogram_after_core_reset();
    run.finish(false);
    expect_record(bench, first_record_after(run, 0, reset), 0, 0, 0, "after the core reset");
}

CaseRegistration registrations[] = {
    Case{"ring_reset_unread", false, {}, ring_reset_unread},
};

}  // namespace
