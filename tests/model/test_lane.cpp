#include "check.h"
#include "pictures.h"

namespace {

enum { U, L, T, B };

paff::Picture random_picture(int width, int height, unsigned seed) {
    paff::Picture picture = flat_picture(width, height, 0);
    std::mt19937 generator(seed);
    for (auto& pixel : picture.luma) pixel = uint8_t(generator());
    return picture;
}

}  // namespace

TEST(predictor_chain_across_band) {
    // period 6 across the picture, so dx = 3 and dx = -3 match equally well away from the edges
    std::mt19937 generator(12);
    int pattern[32][6];
    for (auto& row : pattern)
        for (int& value : row) value = int(generator() % 256);
    paff::Decimated reference = flat_decimated(64, 32, 0);
    paff::Decimated current = flat_decimated(64, 32, 0);
    for (int y = 0; y < 32; ++y)
        for (int x = 0; x < 64; ++x) {
            put(reference, y, x, pattern[y][x % 6]);
            put(current, y, x, pattern[y][(x + 3) % 6]);
        }

    paff::Lane lane(0);
    const paff::Settings settings = pass_through_settings();
    lane.analyze(expand(reference), settings, 0, 0);
    paff::Record record = lane.analyze(expand(current), settings, 1, 0);
    CHECK(record.reference_valid);
    CHECK_EQ(record.regions.size(), 16);

    for (int by = 0; by < 2; ++by) {
        for (int rx = 0; rx < 7; ++rx) {
            const paff::RegionDetail& detail = record.regions[size_t(8 * by + rx)];
            for (int k = 0; k < 4; ++k) {
                CHECK_EQ(detail.winner[k].dx, 3);
                CHECK_EQ(detail.winner[k].dy, 0);
                CHECK_EQ(detail.inter_cost[k], rx == 0 ? 12 : 0);
            }
            CHECK_EQ(detail.winner[T].field, 0);
            CHECK_EQ(detail.winner[B].field, 1);
        }
        const paff::RegionDetail& last = record.regions[size_t(8 * by + 7)];
        CHECK_EQ(last.winner[U].dx, -3);
        CHECK_EQ(last.inter_cost[U], 24);
    }
}

TEST(decision_with_weights) {
    // intra only, nonzero in region 0 alone: frame 1792, field 3584
    const paff::Picture picture = flat_picture(64, 64, 100);
    paff::Settings settings;
    paff::Record record = paff::Lane(0).analyze(picture, settings, 0, 0);
    CHECK_EQ(record.regions.size(), 8);
    CHECK_EQ(record.sum_frame, 1792);
    CHECK_EQ(record.sum_field, 3584);
    CHECK(!record.field_pair);

    settings.w_frame = 512;
    CHECK(!paff::Lane(0).analyze(picture, settings, 0, 0).field_pair);
    settings.w_frame = 513;
    CHECK(paff::Lane(0).analyze(picture, settings, 0, 0).field_pair);

    settings.w_frame = 65535;
    settings.w_field = 65535;
    CHECK(paff::prefers_field_pair(0xffffffffu, 0xfffffffeu, settings));
    CHECK(!paff::prefers_field_pair(0xffffffffu, 0xffffffffu, settings));
    settings.w_frame = 512;
    settings.w_field = 256;
    CHECK(paff::prefers_field_pair(1000, 1999, settings));
    CHECK(!paff::prefers_field_pair(1000, 2000, settings));
    settings.w_field = 0;
    CHECK(paff::prefers_field_pair(1, 5, settings));
    CHECK(!paff::prefers_field_pair(0, 5, settings));
}

TEST(reference_valid_sequence) {
    paff::Lane lane(1);
    const paff::Settings settings;
    const paff::Picture first = random_picture(64, 64, 20);

    paff::Record record = lane.analyze(first, settings, 0, 0);
    CHECK(!record.reference_valid);
    CHECK(lane.reference_valid());
    bool intra_only = true;
    for (const auto& region : record.regions)
        intra_only = intra_only && region.inter_cost == std::array<uint16_t, 4>{} &&
                     region.frame_cost == paff::saturate16(region.intra_cost[U] + region.intra_cost[L]) &&
                     region.field_cost == paff::saturate16(region.intra_cost[T] + region.intra_cost[B]);
    CHECK(intra_only);
    CHECK(record.sum_frame > 0);

    // the same picture again matches at (0, 0) everywhere
    record = lane.analyze(first, settings, 1, 0);
    CHECK(record.reference_valid);
    CHECK_EQ(record.sum_frame, 0);
    CHECK_EQ(record.sum_field, 0);

    lane.reset();
    CHECK(!lane.reference_valid());
    CHECK(!lane.analyze(first, settings, 2, 0).reference_valid);
    CHECK(lane.analyze(random_picture(64, 64, 21), settings, 3, 0).reference_valid);

    // 64 x 60 decimates to the same 32 x 32, and still clears the flag
    CHECK(!lane.analyze(random_picture(64, 60, 22), settings, 4, 0).reference_valid);
    CHECK(lane.analyze(random_picture(64, 60, 23), settings, 5, 0).reference_valid);
    CHECK(!lane.analyze(random_picture(128, 60, 24), settings, 6, 0).reference_valid);
}

TEST(record_copies_count_missed_and_set) {
    paff::Settings settings;
    settings.set_number = 0x1234;
    paff::Record record = paff::Lane(2).analyze(flat_picture(256, 64, 9), settings, 0xfffffffeu, 65535);
    CHECK_EQ(record.channel, 2);
    CHECK_EQ(record.picture_count, 0xfffffffeu);
    CHECK_EQ(record.missed, 65535);
    CHECK_EQ(record.set_number, 0x1234);
    CHECK_EQ(record.width, 256);
    CHECK_EQ(record.height, 64);
    CHECK_EQ(record.cycles, 0);

    const std::vector<uint8_t> bytes = record.bytes();
    const size_t trailer = 4 * 32;
    CHECK_EQ(bytes.size(), trailer + 28);
    CHECK_EQ(bytes[trailer], 2);
    CHECK_EQ(bytes[trailer + 2], 0x34);
    CHECK_EQ(bytes[trailer + 3], 0x12);
    CHECK_EQ(bytes[trailer + 4], 0xfe);
    CHECK_EQ(bytes[trailer + 7], 0xff);
    CHECK_EQ(bytes[trailer + 8], 0xff);
    CHECK_EQ(bytes[trailer + 14], 32);
}

TEST(record_byte_layout_round_trip) {
    paff::Record record;
    record.regions.resize(2);
    record.regions[0].frame_cost = 0x1234;
    record.regions[0].field_cost = 0xabcd;
    record.regions[1].frame_cost = 1;
    record.regions[1].field_cost = 65535;
    record.channel = 2;
    record.field_pair = true;
    record.reference_valid = true;
    record.set_number = 0x0102;
    record.picture_count = 0x89abcdef;
    record.missed = 0x0304;
    record.width = 1920;
    record.height = 1080;
    record.sum_frame = 0x11223344;
    record.sum_field = 0x55667788;
    record.cycles = 0x99aabbcc;

    const std::vector<uint8_t> expected = {
        0x34, 0x12, 0xcd, 0xab, 0x01, 0x00, 0xff, 0xff,                          // regions
        0x02, 0x03, 0x02, 0x01, 0xef, 0xcd, 0xab, 0x89, 0x04, 0x03, 0x80, 0x07,  // channel to W
        0x38, 0x04, 0x02, 0x00, 0x44, 0x33, 0x22, 0x11, 0x88, 0x77, 0x66, 0x55,  // H to S_field
        0xcc, 0xbb, 0xaa, 0x99};
    const std::vector<uint8_t> bytes = record.bytes();
    CHECK(bytes == expected);

    paff::Record parsed = paff::Record::parse(bytes);
    CHECK(parsed.bytes() == bytes);
    CHECK_EQ(parsed.regions[0].field_cost, 0xabcd);
    CHECK(parsed.field_pair);
    CHECK(parsed.reference_valid);
    CHECK_EQ(parsed.cycles, 0x99aabbcc);

    record.field_pair = false;
    CHECK_EQ(record.bytes()[9], 2);
    record.reference_valid = false;
    CHECK_EQ(record.bytes()[9], 0);

    std::vector<uint8_t> bad = bytes;
    bad.pop_back();
    CHECK_THROWS(paff::Record::parse(bad));
    CHECK_THROWS(paff::Record::parse(std::vector<uint8_t>(24)));
    bad = bytes;
    bad[22] = 3;
    CHECK_THROWS(paff::Record::parse(bad));
    bad = bytes;
    bad[9] = 0x07;
    CHECK_THROWS(paff::Record::parse(bad));
}
