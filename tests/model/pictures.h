#pragma once

#include "paff_model.h"

#include <random>

inline paff::Decimated flat_decimated(int width, int height, int value) {
    paff::Decimated picture;
    picture.width = width;
    picture.height = height;
    picture.pixels.assign(size_t(width) * height, uint8_t(value));
    return picture;
}

inline paff::Decimated random_decimated(int width, int height, unsigned seed, int low = 0, int high = 255) {
    paff::Decimated picture = flat_decimated(width, height, 0);
    std::mt19937 generator(seed);
    for (auto& pixel : picture.pixels) pixel = uint8_t(low + generator() % unsigned(high - low + 1));
    return picture;
}

inline void put(paff::Decimated& picture, int row, int column, int value) {
    picture.pixels[size_t(row) * picture.width + column] = uint8_t(value);
}

inline paff::Picture flat_picture(int width, int height, int value) {
    paff::Picture picture;
    picture.width = width;
    picture.height = height;
    picture.luma.assign(size_t(width) * height, uint8_t(value));
    return picture;
}

// taps 0 0 64 0 make decimated row 2j + f equal to frame row 4j + f and column x equal to column 2x
inline paff::Settings pass_through_settings() {
    paff::Settings settings;
    settings.h_taps = {0, 0, 64, 0};
    settings.v_taps = {0, 0, 64, 0};
    return settings;
}

// the captured picture that decimates to the given picture under the pass-through taps
inline paff::Picture expand(const paff::Decimated& decimated) {
    paff::Picture picture = flat_picture(2 * decimated.width, 2 * decimated.height, 0);
    for (int y = 0; y < decimated.height; ++y) {
        const int row = 4 * (y / 2) + y % 2;
        for (int x = 0; x < decimated.width; ++x)
            picture.luma[size_t(row) * picture.width + 2 * x] = decimated.at(y, x);
    }
    return picture;
}
