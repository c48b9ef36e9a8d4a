#include "sequence.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace paff {

namespace {

[[noreturn]] void fail(const std::string& where, const std::string& message) {
    throw std::runtime_error(where + ": " + message);
}

long to_integer(const std::string& where, const std::string& text, long low, long high) {
    size_t used = 0;
    long value = 0;
    try {
        value = std::stol(text, &used, 10);
    } catch (const std::exception&) {
        fail(where, "'" + text + "' is not an integer");
    }
    if (used != text.size()) fail(where, "'" + text + "' is not an integer");
    if (value < low || value > high)
        fail(where, text + " is outside " + std::to_string(low) + " to " + std::to_string(high));
    return value;
}

std::string base_name(const std::string& path) {
    size_t slash = path.find_last_of('/');
    std::string name = slash == std::string::npos ? path : path.substr(slash + 1);
    size_t dot = name.rfind('.');
    return dot == std::string::npos ? name : name.substr(0, dot);
}

}  // namespace

CaseFile read_case(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail(path, "cannot open");

    CaseFile result;
    result.name = base_name(path);
    bool has_size = false;
    bool has_pictures = false;
    bool writes_settings = false;
    std::string text;
    for (int number = 1; std::getline(in, text); ++number) {
        const std::string where = path + ":" + std::to_string(number);
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream line(text);
        std::vector<std::string> words;
        for (std::string word; line >> word;) words.push_back(word);
        if (words.empty()) continue;

        const std::string& key = words[0];
        const size_t arguments = words.size() - 1;
        auto expect = [&](size_t count) {
            if (arguments != count)
                fail(where, key + " takes " + std::to_string(count) + " values, not " + std::to_string(arguments));
        };

        if (key == "size") {
            expect(2);
            result.width = int(to_integer(where, words[1], 256, 1920));
            result.height = int(to_integer(where, words[2], 64, 1080));
            if (result.width % 128 != 0) fail(where, "width must be a multiple of 128");
            if (result.height % 4 != 0) fail(where, "height must be a multiple of 4");
            has_size = true;
        } else if (key == "pictures") {
            expect(1);
            result.pictures = int(to_integer(where, words[1], 1, 100000));
            has_pictures = true;
        } else if (key == "scene") {
            if (arguments < 1) fail(where, "scene needs a name");
            result.scene = words[1];
            result.scene_parameters.assign(words.begin() + 2, words.end());
        } else if (key == "seed") {
            expect(1);
            result.seed = uint64_t(to_integer(where, words[1], 0, 0x7fffffff));
        } else if (key == "h_taps" || key == "v_taps") {
            expect(4);
            auto& taps = key == "h_taps" ? result.settings.h_taps : result.settings.v_taps;
            for (int k = 0; k < 4; ++k) taps[k] = int8_t(to_integer(where, words[k + 1], -128, 127));
            writes_settings = true;
        } else if (key == "lambda") {
            expect(1);
            result.settings.lambda = uint8_t(to_integer(where, words[1], 0, 255));
            writes_settings = true;
        } else if (key == "weights") {
            expect(2);
            result.settings.w_frame = uint16_t(to_integer(where, words[1], 0, 65535));
            result.settings.w_field = uint16_t(to_integer(where, words[2], 0, 65535));
            writes_settings = true;
        } else if (key == "loss") {
            expect(4);
            SourceEvent event;
            event.kind = SourceEvent::loss;
            event.picture = int(to_integer(where, words[1], 0, 100000));
            event.field = int(to_integer(where, words[2], 1, 2));
            event.line = int(to_integer(where, words[3], 0, 540));
            if (words[4] != "clock" && words[4] != "sync") fail(where, "loss mode must be clock or sync");
            event.clock_stops = words[4] == "clock";
            result.events.push_back(event);
        } else if (key == "return") {
            SourceEvent event;
            if (arguments == 2 && words[2] == "start") {
                event.kind = SourceEvent::return_at_start;
            } else {
                expect(3);
                event.kind = SourceEvent::return_mid_picture;
                event.field = int(to_integer(where, words[2], 1, 2));
                event.line = int(to_integer(where, words[3], 0, 540));
            }
            event.picture = int(to_integer(where, words[1], 0, 100000));
            result.events.push_back(event);
        } else {
            fail(where, "unknown key '" + key + "'");
        }
    }

    if (!has_size) fail(path, "no size line");
    if (!has_pictures) fail(path, "no pictures line");
    if (result.scene.empty()) fail(path, "no scene line");
    if (writes_settings) result.settings.set_number = 1;

    // events alternate loss and return, in source order, within the sequence
    const int field_lines = result.height / 2;
    auto position = [&](const SourceEvent& event) {
        long picture_start = long(event.picture) * 2 * (field_lines + 2);
        if (event.kind == SourceEvent::return_at_start) return picture_start;
        return picture_start + (event.field - 1) * (field_lines + 2) + 1 + event.line;
    };
    for (size_t n = 0; n < result.events.size(); ++n) {
        const SourceEvent& event = result.events[n];
        const bool is_loss = event.kind == SourceEvent::loss;
        if (is_loss != (n % 2 == 0)) fail(path, "source events must alternate loss and return, starting with loss");
        if (event.picture >= result.pictures) fail(path, "source event beyond the last picture");
        if (event.kind != SourceEvent::return_at_start && event.line > field_lines)
            fail(path, "source event line beyond the field's " + std::to_string(field_lines) + " lines");
        if (n > 0 && position(event) < position(result.events[n - 1]))
            fail(path, "source events out of order");
    }
    return result;
}

std::vector<AnalyzedPicture> read_analyzed(const std::string& directory) {
    const std::string path = directory + "/analyzed.txt";
    std::ifstream in(path);
    if (!in) fail(path, "cannot open");

    std::vector<AnalyzedPicture> result;
    std::string text;
    for (int number = 1; std::getline(in, text); ++number) {
        const std::string where = path + ":" + std::to_string(number);
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream line(text);
        std::vector<std::string> words;
        for (std::string word; line >> word;) words.push_back(word);
        if (words.empty()) continue;
        if (words.size() != 3) fail(where, "expected source picture, picture count and missed count");
        AnalyzedPicture picture;
        picture.source = int(to_integer(where, words[0], 0, 100000));
        picture.picture_count = uint32_t(to_integer(where, words[1], 0, 0xffffffffL));
        picture.missed = uint16_t(to_integer(where, words[2], 0, 65535));
        result.push_back(picture);
    }
    return result;
}

Picture read_picture(const std::string& directory, const CaseFile& sequence, int source) {
    const std::string path = directory + "/pictures.raw";
    std::ifstream in(path, std::ios::binary);
    if (!in) fail(path, "cannot open");

    Picture picture;
    picture.width = sequence.width;
    picture.height = sequence.height;
    picture.luma.resize(size_t(sequence.width) * sequence.height);
    in.seekg(std::streamoff(picture.luma.size()) * source);
    in.read(reinterpret_cast<char*>(picture.luma.data()), std::streamsize(picture.luma.size()));
    if (!in) fail(path, "too short for picture " + std::to_string(source));
    return picture;
}

std::vector<std::vector<uint8_t>> read_records(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) fail(path, "cannot open");

    std::vector<std::vector<uint8_t>> records;
    for (;;) {
        uint8_t length_bytes[4];
        in.read(reinterpret_cast<char*>(length_bytes), 4);
        if (in.gcount() == 0) break;
        if (in.gcount() != 4) fail(path, "ends inside a length word");
        uint32_t length = length_bytes[0] | length_bytes[1] << 8 | length_bytes[2] << 16 |
                          uint32_t(length_bytes[3]) << 24;
        if (length > 4 * 65535 + 28) fail(path, "record " + std::to_string(records.size()) + " is too long");
        std::vector<uint8_t> bytes(length);
        in.read(reinterpret_cast<char*>(bytes.data()), length);
        if (uint32_t(in.gcount()) != length)
            fail(path, "ends inside record " + std::to_string(records.size()));
        records.push_back(std::move(bytes));
    }
    return records;
}

void write_records(const std::string& path, const std::vector<std::vector<uint8_t>>& records) {
    std::ofstream out(path, std::ios::binary);
    if (!out) fail(path, "cannot create");
    for (const auto& bytes : records) {
        const uint32_t length = uint32_t(bytes.size());
        const uint8_t length_bytes[4] = {uint8_t(length), uint8_t(length >> 8), uint8_t(length >> 16),
                                         uint8_t(length >> 24)};
        out.write(reinterpret_cast<const char*>(length_bytes), 4);
        out.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    }
    if (!out) fail(path, "write failed");
}

}  // namespace paff
