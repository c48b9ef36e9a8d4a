#pragma once

#include "paff_model.h"

#include <cstdint>
#include <string>
#include <vector>

// synthetic interlaced scenes: field 2 is sampled half a picture later than field 1
struct Scene {
    std::string kind = "static";  // static, vertical, pan, cut, edges
    int width = 256;
    int height = 64;
    uint32_t seed = 1;
    double speed = 1.5;  // frame rows or columns per picture
    int cut_at = 3;
};

paff::Picture make_picture(const Scene& scene, int index);

class PictureStore {
public:
    void add(paff::Picture picture) { pictures_.push_back(std::move(picture)); }
    void generate(const Scene& scene, int count);
    const paff::Picture& at(int index) const { return pictures_.at(size_t(index)); }
    const uint8_t* row(int index, int row) const {
        const paff::Picture& picture = at(index);
        return picture.luma.data() + size_t(row) * size_t(picture.width);
    }
    size_t size() const { return pictures_.size(); }

private:
    std::vector<paff::Picture> pictures_;
};
