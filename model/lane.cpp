#include "paff_model.h"

#include <algorithm>

namespace paff {

uint32_t add_saturating32(uint32_t sum, uint32_t value) {
    return uint32_t(std::min<uint64_t>(uint64_t(sum) + value, 0xffffffffu));
}

// 16 x 32 bit products, exact in 48 bits
bool prefers_field_pair(uint32_t sum_frame, uint32_t sum_field, const Settings& settings) {
    return uint64_t(settings.w_field) * sum_field < uint64_t(settings.w_frame) * sum_frame;
}

Lane::Lane(int channel, Ranges ranges) : channel_(channel), ranges_(ranges) {}

void Lane::reset() {
    reference_valid_ = false;
    reference_ = Decimated{};
    width_ = 0;
    height_ = 0;
}

Record Lane::analyze(const Picture& picture, const Settings& settings, uint32_t picture_count,
                     uint16_t missed) {
    Decimated current = decimate(picture, settings);
    if (picture.width != width_ || picture.height != height_) reference_valid_ = false;
    const Decimated* reference = reference_valid_ ? &reference_ : nullptr;

    Record record;
    record.channel = uint8_t(channel_);
    record.reference_valid = reference_valid_;
    record.set_number = settings.set_number;
    record.picture_count = picture_count;
    record.missed = missed;
    record.width = uint16_t(picture.width);
    record.height = uint16_t(picture.height);

    const int regions_per_band = current.width / 8;
    const int bands = current.height / 16;
    record.regions.reserve(size_t(regions_per_band) * bands);

    for (int by = 0; by < bands; ++by) {
        std::array<Vector, 4> predictors{};
        for (int rx = 0; rx < regions_per_band; ++rx) {
            RegionDetail detail = analyze_region(current, reference, rx, by, ranges_, settings.lambda, predictors);
            predictors = detail.winner;
            record.sum_frame = add_saturating32(record.sum_frame, detail.frame_cost);
            record.sum_field = add_saturating32(record.sum_field, detail.field_cost);
            record.regions.push_back(detail);
        }
    }
    record.field_pair = prefers_field_pair(record.sum_frame, record.sum_field, settings);

    reference_ = std::move(current);
    reference_valid_ = true;
    width_ = picture.width;
    height_ = picture.height;
    return record;
}

}  // namespace paff
