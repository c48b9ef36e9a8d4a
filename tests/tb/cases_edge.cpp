#include "harness.h"

#include <sys/stat.h>

extern std::string case_directory;

namespace {

constexpr uint32_t EDGE = 1u << 31;

uint32_t format_word(const Run& run, bool falling_sample) {
    return uint32_t(run.height / 2) << 16 | uint32_t(run.width) | (falling_sample ? EDGE : 0);
}

void mark_may_be_lost(Bench& bench, int n, int source) {
    for (PortPicture& entry : bench.video[n].log)
        if (entry.source == source) entry.may_be_lost = true;
}

// Every source drives junk luma from the edge it does not launch on up to its
// launch edge, so a port that samples at the launch edge takes junk. Port 0
// changes to a receiver that launches at the rising edge at the start of
// picture 2 and back at the start of picture 5, with EDGE written in field 2
// of the picture before. Only pictures 2 and 5 may be lost.
void edge_switch(Bench& bench) {
    const int pictures = 7;
    Run run(bench, 256, 64, pictures);
    Scene scene;
    scene.kind = "pan";
    run.scenes(scene, pictures);
    for (int n = 0; n < 3; ++n) bench.video[n].junk_at_other_edge = true;
    VideoSource& source = bench.video[0];
    source.launch_changes = {{2, true}, {5, false}};
    run.bring_up();
    run.start();

    const uint16_t format = channel_register(0, PORT_FORMAT);
    for (const LaunchChange& change : source.launch_changes) {
        if (!wait_started(bench, 0, change.picture - 1, 20000 * us) || !run.wait_line(0, 1, 4, 5000 * us)) {
            bench.fail(text("port 0 never reached field 2 of picture %d", change.picture - 1));
            return;
        }
        bench.write(format, format_word(run, change.rising));
        const uint32_t back = bench.read(format);
        if (back != format_word(run, change.rising))
            bench.fail(text("PORT_FORMAT reads %08x after a write of %08x", back, format_word(run, change.rising)));
        if (!wait_started(bench, 0, change.picture, 5000 * us)) {
            bench.fail(text("picture %d never started on port 0", change.picture));
            return;
        }
        mark_may_be_lost(bench, 0, change.picture);
    }
    run.finish(true);

    std::string lost;
    for (const PortPicture& entry : source.log)
        if (entry.state != PortPicture::complete || !entry.matched)
            lost += text(" %d (count %u%s)", entry.source, entry.count,
                         entry.state == PortPicture::complete ? "" : ", broken by the source");
    printf("  port 0 lost the source pictures%s at its changes of receiver\n", lost.empty() ? " none" : lost.c_str());
    for (int k = 0; k < pictures; ++k) {
        bool recorded = false;
        for (const MatchedRecord& record : run.checker->matched[0]) recorded |= record.source == k;
        if (!recorded && k != 2 && k != 5) bench.fail(text("channel 0: source picture %d was not recorded", k));
    }
}

// A whole generated sequence, with its losses and returns, on three
// receivers that launch at the rising edge and ports set to EDGE 1.
void edge_sequence(Bench& bench) {
    const std::string name = "source_sync_384x96";
    const std::string directory = case_directory + "/" + name;
    const std::string case_path = std::string(TB_ROOT) + "/tests/cases/" + name + ".case";
    struct stat info;
    if (stat((directory + "/analyzed.txt").c_str(), &info) != 0) {
        bench.fail("no generated case " + name + " in '" + case_directory + "'");
        return;
    }
    const GeneratedCase generated = read_generated_case(case_path);
    const paff::CaseFile& sequence = generated.sequence;
    const std::vector<paff::AnalyzedPicture> expected = paff::read_analyzed(directory);

    Run run(bench, sequence.width, sequence.height, sequence.pictures);
    for (int n = 0; n < 3; ++n) {
        for (int k = 0; k < sequence.pictures; ++k) run.stores[n].add(paff::read_picture(directory, sequence, k));
        for (const paff::SourceEvent& event : sequence.events)
            bench.video[n].events.push_back({SourceEvent::Kind(int(event.kind)), event.picture, event.field - 1,
                                             event.line, event.clock_stops});
        bench.video[n].launch_rising = true;
        bench.video[n].junk_at_other_edge = true;
    }
    run.bring_up(false);
    for (int c = 0; c < 3; ++c) {
        if (sequence.settings.set_number) run.write_settings(c, sequence.settings);
        run.program_channel(c, true);
        bench.write(channel_register(c, PORT_FORMAT), format_word(run, true));
    }
    run.start();
    run.finish(true);

    for (int c = 0; c < 3; ++c) {
        run.expect_events(c, 2, 1);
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

CaseRegistration registrations[] = {
    Case{"edge_switch", false, {}, edge_switch},
    Case{"edge_sequence", false, {}, edge_sequence},
};

}  // namespace
