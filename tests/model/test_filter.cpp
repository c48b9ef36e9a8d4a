#include "check.h"
#include "pictures.h"

TEST(padded_height_values) {
    CHECK_EQ(paff::padded_height(1080), 544);
    CHECK_EQ(paff::padded_height(64), 32);
    CHECK_EQ(paff::padded_height(96), 48);
    CHECK_EQ(paff::padded_height(72), 48);
    CHECK_EQ(paff::padded_height(60), 32);
}

TEST(filter_reset_kernel_keeps_flat_picture) {
    paff::Decimated out = paff::decimate(flat_picture(256, 64, 173), paff::Settings{});
    CHECK_EQ(out.width, 128);
    CHECK_EQ(out.height, 32);
    bool flat = true;
    for (uint8_t pixel : out.pixels) flat = flat && pixel == 173;
    CHECK(flat);
}

TEST(filter_horizontal_rounding) {
    paff::Settings settings = pass_through_settings();
    settings.h_taps = {0, 0, 1, 0};
    paff::Picture picture = flat_picture(16, 4, 0);
    const int row0[16] = {31, 0, 32, 0, 95, 0, 96, 0, 0, 0, 255, 0, 159, 0, 160, 0};
    for (int c = 0; c < 16; ++c) picture.luma[c] = uint8_t(row0[c]);

    paff::Decimated out = paff::decimate(picture, settings);
    const int expected[8] = {0, 1, 1, 2, 0, 4, 2, 3};
    for (int x = 0; x < 8; ++x) CHECK_EQ(out.at(0, x), expected[x]);
}

TEST(filter_horizontal_negative_taps_and_clip) {
    paff::Settings settings = pass_through_settings();
    settings.h_taps = {-8, 40, 40, -8};
    paff::Picture picture = flat_picture(16, 4, 0);
    const int row1[16] = {10, 20, 30, 200, 0, 0, 255, 255, 255, 0, 0, 0, 0, 64, 64, 0};
    for (int c = 0; c < 16; ++c) picture.luma[16 + c] = uint8_t(row1[c]);

    // x = 0 reads columns 0 0 0 1, x = 5 sums to -2008 and clips to 0
    paff::Decimated out = paff::decimate(picture, settings);
    const int expected[8] = {9, 5, 121, 128, 255, 0, 0, 80};
    for (int x = 0; x < 8; ++x) CHECK_EQ(out.at(1, x), expected[x]);
}

TEST(filter_left_column_clamp) {
    paff::Settings settings = pass_through_settings();
    settings.h_taps = {64, 0, 0, 0};
    paff::Picture picture = flat_picture(16, 4, 0);
    for (int c = 0; c < 16; ++c) picture.luma[c] = uint8_t(10 + c);
    paff::Decimated out = paff::decimate(picture, settings);
    CHECK_EQ(out.at(0, 0), 10);
    CHECK_EQ(out.at(0, 1), 10);
    CHECK_EQ(out.at(0, 2), 12);
    CHECK_EQ(out.at(0, 7), 22);

    settings.h_taps = {0, 64, 0, 0};
    out = paff::decimate(picture, settings);
    CHECK_EQ(out.at(0, 0), 10);
    CHECK_EQ(out.at(0, 1), 11);
}

TEST(filter_vertical_within_fields_and_top_clamp) {
    paff::Settings settings = pass_through_settings();
    paff::Picture picture = flat_picture(16, 16, 0);
    for (int r = 0; r < 16; ++r)
        for (int c = 0; c < 16; ++c) picture.luma[size_t(r) * 16 + c] = uint8_t(10 * r);

    settings.v_taps = {64, 0, 0, 0};
    paff::Decimated out = paff::decimate(picture, settings);
    CHECK_EQ(out.height, 16);
    const int first_tap[16] = {0, 10, 0, 10, 40, 50, 80, 90, 80, 90, 80, 90, 80, 90, 80, 90};
    for (int y = 0; y < 16; ++y) CHECK_EQ(out.at(y, 3), first_tap[y]);

    settings.v_taps = {0, 0, 0, 64};
    out = paff::decimate(picture, settings);
    const int last_tap[16] = {20, 30, 60, 70, 100, 110, 140, 150, 140, 150, 140, 150, 140, 150, 140, 150};
    for (int y = 0; y < 16; ++y) CHECK_EQ(out.at(y, 3), last_tap[y]);
}

TEST(filter_vertical_clip) {
    paff::Settings settings = pass_through_settings();
    paff::Picture picture = flat_picture(16, 8, 200);
    settings.v_taps = {127, 127, 127, 127};
    CHECK_EQ(paff::decimate(picture, settings).at(0, 0), 255);
    settings.v_taps = {-1, 0, 0, 0};
    CHECK_EQ(paff::decimate(picture, settings).at(0, 0), 0);
    settings.v_taps = {-1, 0, 65, 0};
    CHECK_EQ(paff::decimate(picture, settings).at(1, 0), 200);
}

TEST(padding_rows_at_1080) {
    paff::Picture picture = flat_picture(1920, 1080, 0);
    for (int r = 0; r < 1080; ++r)
        for (int c = 0; c < 1920; ++c)
            picture.luma[size_t(r) * 1920 + c] = uint8_t((r % 2 ? 150 : 40) + (r / 2 + c) % 50);

    paff::Decimated out = paff::decimate(picture, paff::Settings{});
    CHECK_EQ(out.width, 960);
    CHECK_EQ(out.height, 544);
    bool repeats = true;
    bool fields_differ = false;
    for (int x = 0; x < 960; ++x) {
        for (int y = 540; y < 544; ++y) repeats = repeats && out.at(y, x) == out.at(538 + y % 2, x);
        fields_differ = fields_differ || out.at(538, x) != out.at(539, x);
    }
    CHECK(repeats);
    CHECK(fields_differ);

    paff::Record record = paff::Lane(0).analyze(picture, paff::Settings{}, 0, 0);
    CHECK_EQ(record.regions.size(), 4080);
    CHECK_EQ(record.bytes().size(), 16348);
}

TEST(padding_rows_at_72) {
    paff::Picture picture = flat_picture(256, 72, 0);
    for (int r = 0; r < 72; ++r)
        for (int c = 0; c < 256; ++c) picture.luma[size_t(r) * 256 + c] = uint8_t(3 * r + c % 7);

    paff::Decimated out = paff::decimate(picture, paff::Settings{});
    CHECK_EQ(out.height, 48);
    bool repeats = true;
    for (int x = 0; x < 128; ++x)
        for (int y = 36; y < 48; ++y) repeats = repeats && out.at(y, x) == out.at(34 + y % 2, x);
    CHECK(repeats);
    CHECK(out.at(34, 5) != out.at(35, 5));
    CHECK(out.at(33, 5) != out.at(35, 5));
}
