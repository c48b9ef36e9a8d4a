#pragma once

#include "paff_model.h"

#include <string>
#include <vector>

namespace paff {

struct SourceEvent {
    enum Kind { loss, return_at_start, return_mid_picture };
    Kind kind = loss;
    int picture = 0;
    int field = 1;      // 1 or 2, unused for return_at_start
    int line = 0;       // active line within the field
    bool clock_stops = false;  // loss mode clock, otherwise sync
};

struct CaseFile {
    std::string name;  // file name without directory and extension
    int width = 0;
    int height = 0;
    int pictures = 0;
    std::string scene;
    std::vector<std::string> scene_parameters;
    uint64_t seed = 1;
    Settings settings;  // set_number is 1 when the case writes any setting
    std::vector<SourceEvent> events;
};

// one line of analyzed.txt: a picture that a correct device records
struct AnalyzedPicture {
    int source = 0;
    uint32_t picture_count = 0;
    uint16_t missed = 0;
};

CaseFile read_case(const std::string& path);
std::vector<AnalyzedPicture> read_analyzed(const std::string& directory);
Picture read_picture(const std::string& directory, const CaseFile& sequence, int source);

// records files hold each record's bytes preceded by its length, 4 bytes little-endian
std::vector<std::vector<uint8_t>> read_records(const std::string& path);
void write_records(const std::string& path, const std::vector<std::vector<uint8_t>>& records);

}  // namespace paff
