#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace paff {

struct Ranges {
    int x = 8;
    int frame_y = 8;
    int field_y = 4;
};

struct Settings {
    std::array<int8_t, 4> h_taps{8, 24, 24, 8};
    std::array<int8_t, 4> v_taps{8, 24, 24, 8};
    uint8_t lambda = 4;
    uint16_t w_frame = 256;
    uint16_t w_field = 256;
    uint16_t set_number = 0;
};

// captured luma, frame order, width * height bytes
struct Picture {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> luma;
};

// decimated picture including the padding rows, width/2 x padded_height
struct Decimated {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> pixels;
    uint8_t at(int row, int column) const { return pixels[size_t(row) * width + column]; }
};

struct Vector {
    int dx = 0;
    int dy = 0;      // frame rows for U and L, field rows for T and B
    int field = 0;   // reference field q for T and B
};

// block order U, L, T, B
struct RegionDetail {
    std::array<uint16_t, 4> inter_cost{};
    std::array<uint16_t, 4> intra_cost{};
    std::array<Vector, 4> winner{};
    uint16_t frame_cost = 0;
    uint16_t field_cost = 0;
};

struct Record {
    uint8_t channel = 0;
    bool field_pair = false;
    bool reference_valid = false;
    uint16_t set_number = 0;
    uint32_t picture_count = 0;
    uint16_t missed = 0;
    uint16_t width = 0;
    uint16_t height = 0;
    uint32_t sum_frame = 0;
    uint32_t sum_field = 0;
    uint32_t cycles = 0;  // not predicted, copied from the device when comparing
    std::vector<RegionDetail> regions;

    std::vector<uint8_t> bytes() const;  // the record as sent in a result packet
    static Record parse(const std::vector<uint8_t>& bytes);
};

int padded_height(int height);             // Hp for a captured height H
uint16_t saturate16(uint32_t value);
uint32_t add_saturating32(uint32_t sum, uint32_t value);
bool prefers_field_pair(uint32_t sum_frame, uint32_t sum_field, const Settings& settings);
Decimated decimate(const Picture& picture, const Settings& settings);
RegionDetail analyze_region(const Decimated& current, const Decimated* reference,
                            int rx, int by, const Ranges& ranges, uint8_t lambda,
                            const std::array<Vector, 4>& predictors);

// one lane: keeps the reference decimated picture and the reference-valid flag
class Lane {
public:
    explicit Lane(int channel, Ranges ranges = Ranges{});
    void reset();  // power-up, memory or core reset
    Record analyze(const Picture& picture, const Settings& settings,
                   uint32_t picture_count, uint16_t missed);
    bool reference_valid() const { return reference_valid_; }
    const Decimated& reference() const { return reference_; }

private:
    int channel_;
    Ranges ranges_;
    bool reference_valid_ = false;
    Decimated reference_;
    int width_ = 0;   // size of the last analyzed picture, a change clears reference-valid
    int height_ = 0;
};

}  // namespace paff
