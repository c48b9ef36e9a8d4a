#include "check.h"
#include "sequence.h"

#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <unistd.h>

namespace {

struct Scratch {
    std::string path;
    Scratch() {
        char pattern[] = "/tmp/paff_model_test_XXXXXX";
        if (mkdtemp(pattern)) path = pattern;
    }
    ~Scratch() {
        if (!path.empty()) std::filesystem::remove_all(path);
    }
};

std::string scratch_directory() {
    static Scratch scratch;
    if (scratch.path.empty()) throw std::runtime_error("cannot create a scratch directory");
    return scratch.path;
}

std::string write_file(const std::string& name, const std::string& text) {
    const std::string path = scratch_directory() + "/" + name;
    std::ofstream(path) << text;
    return path;
}

}  // namespace

TEST(case_file_keys) {
    const std::string path = write_file("motion.case",
                                        "# comment\n"
                                        "size 384 96\n"
                                        "pictures 12   # twelve\n"
                                        "scene vertical 3\n"
                                        "seed 7\n"
                                        "h_taps -8 40 40 -8\n"
                                        "lambda 9\n"
                                        "weights 300 200\n"
                                        "loss 4 2 10 clock\n"
                                        "return 6 start\n"
                                        "loss 8 1 0 sync\n"
                                        "return 9 2 20\n");
    paff::CaseFile sequence = paff::read_case(path);
    CHECK(sequence.name == "motion");
    CHECK_EQ(sequence.width, 384);
    CHECK_EQ(sequence.height, 96);
    CHECK_EQ(sequence.pictures, 12);
    CHECK(sequence.scene == "vertical");
    CHECK(sequence.scene_parameters == std::vector<std::string>{"3"});
    CHECK_EQ(sequence.seed, 7);
    CHECK_EQ(sequence.settings.h_taps[0], -8);
    CHECK_EQ(sequence.settings.v_taps[0], 8);
    CHECK_EQ(sequence.settings.lambda, 9);
    CHECK_EQ(sequence.settings.w_frame, 300);
    CHECK_EQ(sequence.settings.w_field, 200);
    CHECK_EQ(sequence.settings.set_number, 1);
    CHECK_EQ(sequence.events.size(), 4);
    CHECK(sequence.events[0].kind == paff::SourceEvent::loss && sequence.events[0].clock_stops);
    CHECK(sequence.events[1].kind == paff::SourceEvent::return_at_start && sequence.events[1].picture == 6);
    CHECK(sequence.events[2].kind == paff::SourceEvent::loss && !sequence.events[2].clock_stops);
    CHECK(sequence.events[3].kind == paff::SourceEvent::return_mid_picture && sequence.events[3].line == 20);

    sequence = paff::read_case(write_file("plain.case", "size 256 64\npictures 2\nscene static\n"));
    CHECK_EQ(sequence.settings.set_number, 0);
    CHECK_EQ(sequence.settings.lambda, 4);
}

TEST(case_file_errors) {
    const std::string head = "size 256 64\npictures 10\nscene static\n";
    CHECK_THROWS(paff::read_case(write_file("a.case", head + "colour red\n")));
    CHECK_THROWS(paff::read_case(write_file("b.case", "size 320 64\npictures 2\nscene static\n")));
    CHECK_THROWS(paff::read_case(write_file("c.case", "size 256 66\npictures 2\nscene static\n")));
    CHECK_THROWS(paff::read_case(write_file("d.case", "pictures 2\nscene static\n")));
    CHECK_THROWS(paff::read_case(write_file("e.case", head + "return 3 start\n")));
    CHECK_THROWS(paff::read_case(write_file("f.case", head + "loss 5 1 3 clock\nreturn 4 start\n")));
    CHECK_THROWS(paff::read_case(write_file("g.case", head + "loss 5 1 3 power\nreturn 6 start\n")));
    CHECK_THROWS(paff::read_case(write_file("h.case", head + "loss 5 1 33 clock\n")));
    CHECK_THROWS(paff::read_case(write_file("i.case", head + "loss 12 1 3 clock\n")));
    CHECK_THROWS(paff::read_case(write_file("j.case", head + "lambda 256\n")));
    CHECK_THROWS(paff::read_case(write_file("k.case", head + "h_taps 1 2 3\n")));
}

TEST(records_file_round_trip) {
    const std::string path = scratch_directory() + "/records";
    const std::vector<std::vector<uint8_t>> records = {std::vector<uint8_t>(36, 1), std::vector<uint8_t>(28, 2)};
    paff::write_records(path, records);
    CHECK(paff::read_records(path) == records);

    std::ifstream in(path, std::ios::binary);
    unsigned char length[4];
    in.read(reinterpret_cast<char*>(length), 4);
    CHECK_EQ(length[0], 36);
    CHECK_EQ(length[1] | length[2] | length[3], 0);

    std::ofstream(path, std::ios::binary | std::ios::app) << "xy";
    CHECK_THROWS(paff::read_records(path));
}

TEST(analyzed_list) {
    write_file("analyzed.txt", "# source count missed\n0 0 0\n1 1 0\n5 4 1\n");
    const auto analyzed = paff::read_analyzed(scratch_directory());
    CHECK_EQ(analyzed.size(), 3);
    CHECK_EQ(analyzed[2].source, 5);
    CHECK_EQ(analyzed[2].picture_count, 4);
    CHECK_EQ(analyzed[2].missed, 1);
}
