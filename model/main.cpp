#include "paff_model.h"
#include "sequence.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>

namespace {

const char* const usage =
    "usage: paff_model --case FILE --pictures DIR [--out FILE] [--compare DEVICE_RECORDS]\n"
    "                  [--channel N] [--release 1|2] [--region RECORD RX BY]\n"
    "       paff_model --expected FILE --compare DEVICE_RECORDS\n";

const char* const block_names[4] = {"U", "L", "T", "B"};

struct Options {
    std::string case_path;
    std::string pictures;
    std::string out;
    std::string compare;
    std::string expected;
    int channel = 0;
    int release = 2;
    int region_record = -1;
    int region_x = 0;
    int region_band = 0;
};

int to_int(const char* text) {
    char* end = nullptr;
    long value = std::strtol(text, &end, 0);
    if (*text == '\0' || *end != '\0') throw std::runtime_error(std::string("'") + text + "' is not an integer");
    return int(value);
}

Options parse_options(int argc, char** argv) {
    Options options;
    for (int n = 1; n < argc; ++n) {
        std::string key = argv[n];
        auto value = [&]() -> const char* {
            if (n + 1 >= argc) throw std::runtime_error(key + " needs a value");
            return argv[++n];
        };
        if (key == "--case") options.case_path = value();
        else if (key == "--pictures") options.pictures = value();
        else if (key == "--out") options.out = value();
        else if (key == "--compare") options.compare = value();
        else if (key == "--expected") options.expected = value();
        else if (key == "--channel") options.channel = to_int(value());
        else if (key == "--release") options.release = to_int(value());
        else if (key == "--region") {
            options.region_record = to_int(value());
            options.region_x = to_int(value());
            options.region_band = to_int(value());
        } else throw std::runtime_error("unknown option " + key);
    }
    if (options.channel < 0 || options.channel > 2) throw std::runtime_error("channel must be 0 to 2");
    if (options.release != 1 && options.release != 2) throw std::runtime_error("release must be 1 or 2");
    const bool from_case = !options.case_path.empty() || !options.pictures.empty();
    if (from_case && (options.case_path.empty() || options.pictures.empty()))
        throw std::runtime_error("--case and --pictures go together");
    if (from_case == !options.expected.empty())
        throw std::runtime_error("give either --case with --pictures, or --expected");
    if (!options.expected.empty() && options.compare.empty())
        throw std::runtime_error("--expected needs --compare");
    if (!from_case && options.region_record >= 0) throw std::runtime_error("--region needs --case");
    return options;
}

void print_region(const paff::Record& record, size_t index, uint8_t lambda) {
    const int regions_per_band = record.width / 16;
    const int rx = int(index) % regions_per_band;
    const int by = int(index) / regions_per_band;
    const paff::RegionDetail& detail = record.regions[index];
    std::printf("region %zu (rx %d, by %d), reference valid %d\n", index, rx, by, record.reference_valid);
    for (int k = 0; k < 4; ++k) {
        paff::Vector predictor;
        if (rx > 0) predictor = record.regions[index - 1].winner[k];
        const paff::Vector& winner = detail.winner[k];
        const int vector_cost = lambda * (std::abs(winner.dx - predictor.dx) + std::abs(winner.dy - predictor.dy));
        std::printf("  %s  predictor (%d, %d)  winner (%d, %d", block_names[k], predictor.dx, predictor.dy,
                    winner.dx, winner.dy);
        if (k >= 2) std::printf(", q %d", winner.field);
        std::printf(")  inter %u = sad %d + vector %d  intra %u\n", detail.inter_cost[k],
                    int(detail.inter_cost[k]) - vector_cost, vector_cost, detail.intra_cost[k]);
    }
    std::printf("  frame cost %u  field cost %u\n", detail.frame_cost, detail.field_cost);
}

// first difference between two records, ignoring the cycle count
bool compare_record(size_t number, const paff::Record& model, const paff::Record& device, int& region) {
    region = -1;
    auto differs = [&](const char* field, unsigned long expected, unsigned long seen) {
        if (expected == seen) return false;
        std::printf("record %zu: %s is %lu, model %lu\n", number, field, seen, expected);
        return true;
    };
    if (differs("channel", model.channel, device.channel)) return false;
    if (differs("picture count", model.picture_count, device.picture_count)) return false;
    if (differs("missed", model.missed, device.missed)) return false;
    if (differs("width", model.width, device.width)) return false;
    if (differs("height", model.height, device.height)) return false;
    if (differs("regions", model.regions.size(), device.regions.size())) return false;
    if (differs("set number", model.set_number, device.set_number)) return false;
    if (differs("reference valid", model.reference_valid, device.reference_valid)) return false;

    size_t wrong = 0;
    for (size_t n = 0; n < model.regions.size(); ++n) {
        const auto& expected = model.regions[n];
        const auto& seen = device.regions[n];
        if (expected.frame_cost == seen.frame_cost && expected.field_cost == seen.field_cost) continue;
        if (wrong++ == 0) {
            region = int(n);
            std::printf("record %zu: region %zu frame cost %u field cost %u, model %u %u\n", number, n,
                        seen.frame_cost, seen.field_cost, expected.frame_cost, expected.field_cost);
        }
    }
    if (wrong) {
        std::printf("record %zu: %zu of %zu regions differ\n", number, wrong, model.regions.size());
        return false;
    }

    if (differs("frame sum", model.sum_frame, device.sum_frame)) return false;
    if (differs("field sum", model.sum_field, device.sum_field)) return false;
    if (differs("decision", model.field_pair, device.field_pair)) return false;
    return true;
}

int run(const Options& options) {
    std::vector<paff::Record> model;
    paff::CaseFile sequence;
    if (!options.expected.empty()) {
        for (const auto& bytes : paff::read_records(options.expected)) model.push_back(paff::Record::parse(bytes));
    } else {
        sequence = paff::read_case(options.case_path);
        const auto analyzed = paff::read_analyzed(options.pictures);
        paff::Ranges ranges;
        if (options.release == 2) ranges = {8, 12, 6};
        paff::Lane lane(options.channel, ranges);
        for (const auto& entry : analyzed) {
            paff::Picture picture = paff::read_picture(options.pictures, sequence, entry.source);
            model.push_back(lane.analyze(picture, sequence.settings, entry.picture_count, entry.missed));
        }

        int field_pairs = 0;
        for (const auto& record : model) field_pairs += record.field_pair;
        std::printf("%s: %zu records, %d field pair, %zu frame\n", sequence.name.c_str(), model.size(),
                    field_pairs, model.size() - field_pairs);
    }

    if (!options.out.empty()) {
        std::vector<std::vector<uint8_t>> records;
        for (const auto& record : model) records.push_back(record.bytes());
        paff::write_records(options.out, records);
    }

    if (options.region_record >= 0) {
        if (size_t(options.region_record) >= model.size())
            throw std::runtime_error("there are only " + std::to_string(model.size()) + " records");
        const paff::Record& record = model[size_t(options.region_record)];
        const int regions_per_band = record.width / 16;
        const int bands = int(record.regions.size()) / regions_per_band;
        if (options.region_x < 0 || options.region_x >= regions_per_band || options.region_band < 0 ||
            options.region_band >= bands)
            throw std::runtime_error("region outside the picture");
        print_region(record, size_t(options.region_band * regions_per_band + options.region_x),
                     sequence.settings.lambda);
    }

    if (options.compare.empty()) return 0;

    const auto device = paff::read_records(options.compare);
    const bool detailed = options.expected.empty();
    for (size_t n = 0; n < model.size(); ++n) {
        if (n >= device.size()) {
            std::printf("record %zu: missing, the device sent %zu of %zu records\n", n, device.size(), model.size());
            return 1;
        }
        paff::Record seen;
        try {
            seen = paff::Record::parse(device[n]);
        } catch (const std::exception& error) {
            std::printf("record %zu: %s\n", n, error.what());
            return 1;
        }
        int region = -1;
        if (!compare_record(n, model[n], seen, region)) {
            if (detailed && region >= 0) print_region(model[n], size_t(region), sequence.settings.lambda);
            return 1;
        }
    }
    if (device.size() > model.size()) {
        std::printf("record %zu: the device sent %zu records, the model %zu\n", model.size(), device.size(),
                    model.size());
        return 1;
    }
    std::printf("%zu records match\n", model.size());
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        if (argc < 2 || std::strcmp(argv[1], "--help") == 0) {
            std::fputs(usage, argc < 2 ? stderr : stdout);
            return argc < 2 ? 2 : 0;
        }
        return run(parse_options(argc, argv));
    } catch (const std::exception& error) {
        std::fprintf(stderr, "paff_model: %s\n", error.what());
        return 2;
    }
}
