#include "paff_model.h"

#include <algorithm>
#include <stdexcept>

namespace paff {

namespace {

int clip8(int value) { return std::clamp(value, 0, 255); }

// floor division by 64, written out because >> on a negative int is
// implementation-defined before C++20
int shift6(int value) { return value >= 0 ? value >> 6 : -((-value + 63) >> 6); }

}  // namespace

int padded_height(int height) {
    int content_rows = height / 2;
    return (content_rows + 15) / 16 * 16;
}

Decimated decimate(const Picture& picture, const Settings& settings) {
    const int width = picture.width;
    const int height = picture.height;
    if (width < 16 || width % 16 != 0 || height < 4 || height % 4 != 0)
        throw std::invalid_argument("picture size " + std::to_string(width) + " x " +
                                    std::to_string(height) + " is not a multiple of 16 x 4");
    if (picture.luma.size() != size_t(width) * height)
        throw std::invalid_argument("picture luma does not hold width x height bytes");

    const int columns = width / 2;

    // horizontal pass on every frame row
    std::vector<uint8_t> filtered(size_t(height) * columns);
    for (int r = 0; r < height; ++r) {
        const uint8_t* in = &picture.luma[size_t(r) * width];
        uint8_t* out = &filtered[size_t(r) * columns];
        for (int x = 0; x < columns; ++x) {
            int sum = 32;
            for (int k = 0; k < 4; ++k)
                sum += settings.h_taps[k] * in[std::clamp(2 * x - 2 + k, 0, width - 1)];
            out[x] = uint8_t(clip8(shift6(sum)));
        }
    }

    // vertical pass within each field
    const int field_rows = height / 2;
    const int content_rows = height / 4;
    const int padded_rows = padded_height(height) / 2;

    Decimated result;
    result.width = columns;
    result.height = padded_height(height);
    result.pixels.resize(size_t(result.height) * columns);
    for (int f = 0; f < 2; ++f) {
        for (int j = 0; j < content_rows; ++j) {
            uint8_t* out = &result.pixels[size_t(2 * j + f) * columns];
            const uint8_t* rows[4];
            for (int k = 0; k < 4; ++k) {
                int field_row = std::clamp(2 * j - 2 + k, 0, field_rows - 1);
                rows[k] = &filtered[size_t(2 * field_row + f) * columns];
            }
            for (int x = 0; x < columns; ++x) {
                int sum = 32;
                for (int k = 0; k < 4; ++k) sum += settings.v_taps[k] * rows[k][x];
                out[x] = uint8_t(clip8(shift6(sum)));
            }
        }

        // padding rows repeat the field's last content row
        const uint8_t* last = &result.pixels[size_t(2 * (content_rows - 1) + f) * columns];
        for (int j = content_rows; j < padded_rows; ++j)
            std::copy(last, last + columns, &result.pixels[size_t(2 * j + f) * columns]);
    }
    return result;
}

}  // namespace paff
