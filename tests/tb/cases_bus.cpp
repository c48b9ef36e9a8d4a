#include "harness.h"

namespace {

constexpr uint16_t BUS_CYCLES = 0x0008;
constexpr uint16_t BUS_DATA_CYCLES = 0x0009;
constexpr uint16_t BUS_WINDOW = 0x000A;

// One window holds all the traffic of a short run on three ports, and both
// its ends fall where the bus carries no data word, so BUS_DATA_CYCLES must
// equal the words with DQM low at the SDRAM pins exactly. +bus_plant adds one
// word to the pin count, which the case must then report.
void bus_counters(Bench& bench) {
    const int pictures = 4;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "vertical";
    run.scenes(scene, pictures);
    run.bring_up();

    const Time span = run.picture_period() * Time(pictures + 6) + 4000 * us;
    const uint32_t length = uint32_t(span / (8 * ns));
    const uint64_t plant = bench.context->commandArgsPlusMatch("bus_plant")[0] ? 1 : 0;

    // window start with the bus idle
    const uint64_t before = bench.sdram.data_words;
    const uint64_t read_before = bench.sdram.words_read, written_before = bench.sdram.words_written;
    const uint64_t masked_before = bench.sdram.masked_writes;
    bench.write(BUS_WINDOW, length);
    bench.run_for(50 * us);
    if (bench.sdram.data_words != before) {
        bench.fail(text("%llu data words on the bus around the window start, which must be idle",
                        (unsigned long long)(bench.sdram.data_words - before)));
        return;
    }

    // a debug write masks seven words of its burst, and a debug read drops seven
    run.start();
    run.finish(false);
    run.debug_check(133800004, 0x5A5A0000u ^ uint32_t(bench.now));
    const uint64_t after = bench.sdram.data_words;
    const uint64_t read = bench.sdram.words_read - read_before, written = bench.sdram.words_written - written_before;
    const uint64_t masked = bench.sdram.masked_writes - masked_before;

    // window end with the bus idle again
    const Time deadline = bench.now + span;
    uint32_t cycles = bench.read(BUS_CYCLES);
    while (cycles == 0 && bench.now < deadline) {
        bench.run_for(200 * us);
        cycles = bench.read(BUS_CYCLES);
    }
    if (cycles == 0) {
        bench.fail(text("no bus window of %u cycles completed within %.1f ms", length, double(span) * 1e-9));
        return;
    }
    const uint32_t data = bench.read(BUS_DATA_CYCLES);
    if (cycles != length) bench.fail(text("BUS_CYCLES %u, the window is %u cycles", cycles, length));
    if (bench.sdram.data_words != after)
        bench.fail(text("%llu data words on the bus after the run and before the window end, which must be idle",
                        (unsigned long long)(bench.sdram.data_words - after)));

    const uint64_t pins = after - before + plant;
    printf("  bus: window of %u cycles, %llu words read and %llu written at the pins, %llu written words masked, "
           "%llu with DQM low, BUS_DATA_CYCLES %u\n",
           cycles, (unsigned long long)read, (unsigned long long)written, (unsigned long long)masked,
           (unsigned long long)pins, data);
    if (pins == 0) bench.fail("no data word moved in the window");
    if (data != pins)
        bench.fail(text("BUS_DATA_CYCLES %u, the SDRAM pins moved %llu words with DQM low in the window", data,
                        (unsigned long long)pins));
}

CaseRegistration registrations[] = {
    Case{"bus_counters", false, {}, bus_counters},
};

}  // namespace
