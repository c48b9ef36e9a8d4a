#include "pictures.h"

#include <algorithm>
#include <cmath>

namespace {

double lattice(uint32_t seed, int x, int y) {
    uint32_t h = seed * 0x27D4EB2Du ^ uint32_t(x) * 0x85EBCA6Bu ^ uint32_t(y) * 0xC2B2AE35u;
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    h *= 0x297A2D39u;
    h ^= h >> 15;
    return double(h & 0xFFFF) / 65535.0;
}

double noise(uint32_t seed, double x, double y, double scale) {
    const double u = x / scale, v = y / scale;
    const int x0 = int(std::floor(u)), y0 = int(std::floor(v));
    const double fx = u - x0, fy = v - y0;
    const double top = lattice(seed, x0, y0) * (1 - fx) + lattice(seed, x0 + 1, y0) * fx;
    const double bottom = lattice(seed, x0, y0 + 1) * (1 - fx) + lattice(seed, x0 + 1, y0 + 1) * fx;
    return top * (1 - fy) + bottom * fy;
}

double texture(uint32_t seed, double x, double y) {
    return 40 + 110 * noise(seed, x, y, 23) + 60 * noise(seed + 7, x, y, 7) + 25 * noise(seed + 13, x, y, 2.5);
}

}  // namespace

paff::Picture make_picture(const Scene& scene, int index) {
    paff::Picture picture;
    picture.width = scene.width;
    picture.height = scene.height;
    picture.luma.resize(size_t(scene.width) * size_t(scene.height));

    uint32_t seed = scene.seed;
    if (scene.kind == "cut" && index >= scene.cut_at) seed += 1000;

    for (int row = 0; row < scene.height; ++row) {
        const double time = index + 0.5 * (row & 1);
        double dx = 0, dy = 0;
        if (scene.kind == "vertical" || scene.kind == "edges") dy = scene.speed * time;
        if (scene.kind == "pan") dx = scene.speed * time;
        if (scene.kind == "cut") dx = 0.5 * scene.speed * time;
        for (int column = 0; column < scene.width; ++column) {
            double value = texture(seed, column - dx, row - dy);
            if (scene.kind == "edges" && (row < 16 || row >= scene.height - 16))
                value += (row & 1) ? 45 : -45;
            picture.luma[size_t(row) * size_t(scene.width) + size_t(column)] =
                uint8_t(std::clamp(int(std::lround(value)), 0, 255));
        }
    }
    return picture;
}

void PictureStore::generate(const Scene& scene, int count) {
    for (int index = 0; index < count; ++index) add(make_picture(scene, index));
}
