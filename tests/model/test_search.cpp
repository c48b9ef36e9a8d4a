#include "check.h"
#include "pictures.h"

namespace {

const paff::Ranges r1{8, 8, 4};
const std::array<paff::Vector, 4> zero_predictors{};

enum { U, L, T, B };

int block_row(int block, int by, int i) {
    switch (block) {
    case U: return 16 * by + i;
    case L: return 16 * by + 8 + i;
    case T: return 2 * (8 * by + i);
    default: return 2 * (8 * by + i) + 1;
    }
}

// copies a block of the current picture into the reference where candidate (dx, dy, q) reads it
void place(paff::Decimated& reference, const paff::Decimated& current, int block, int rx, int by, int dx, int dy,
           int q) {
    for (int i = 0; i < 8; ++i) {
        const int row = block < T ? block_row(block, by, i) + dy : 2 * (8 * by + i + dy) + q;
        for (int j = 0; j < 8; ++j) put(reference, row, 8 * rx + j + dx, current.at(block_row(block, by, i), 8 * rx + j));
    }
}

void check_vector(const paff::Vector& vector, int dx, int dy, int q) {
    CHECK_EQ(vector.dx, dx);
    CHECK_EQ(vector.dy, dy);
    CHECK_EQ(vector.field, q);
}

}  // namespace

TEST(search_finds_known_shift) {
    paff::Decimated reference = random_decimated(128, 64, 1);
    paff::Decimated current = flat_decimated(128, 64, 0);
    for (int y = 0; y < 61; ++y)
        for (int x = 2; x < 128; ++x) put(current, y, x, reference.at(y + 3, x - 2));

    paff::RegionDetail detail = paff::analyze_region(current, &reference, 5, 1, r1, 4, zero_predictors);
    check_vector(detail.winner[U], -2, 3, 0);
    check_vector(detail.winner[L], -2, 3, 0);
    check_vector(detail.winner[T], -2, 1, 1);
    check_vector(detail.winner[B], -2, 2, 0);
    CHECK_EQ(detail.inter_cost[U], 20);
    CHECK_EQ(detail.inter_cost[L], 20);
    CHECK_EQ(detail.inter_cost[T], 12);
    CHECK_EQ(detail.inter_cost[B], 16);
    CHECK_EQ(detail.frame_cost, 40);
    CHECK_EQ(detail.field_cost, 28);
}

TEST(tie_break_all_equal) {
    paff::Decimated reference = flat_decimated(64, 64, 90);
    paff::Decimated current = flat_decimated(64, 64, 90);
    paff::RegionDetail detail = paff::analyze_region(current, &reference, 3, 1, r1, 0, zero_predictors);
    check_vector(detail.winner[U], -8, -8, 0);
    check_vector(detail.winner[L], -8, -8, 0);
    check_vector(detail.winner[T], -8, -4, 0);
    check_vector(detail.winner[B], -8, -4, 1);
}

TEST(tie_break_frame_dy_before_dx) {
    paff::Decimated current = random_decimated(64, 64, 2, 100, 255);
    paff::Decimated reference = flat_decimated(64, 64, 0);
    place(reference, current, U, 3, 1, 4, -2, 0);
    place(reference, current, U, 3, 1, -4, 2, 0);
    paff::RegionDetail detail = paff::analyze_region(current, &reference, 3, 1, r1, 4, zero_predictors);
    check_vector(detail.winner[U], 4, -2, 0);
    CHECK_EQ(detail.inter_cost[U], 24);

    reference = flat_decimated(64, 64, 0);
    place(reference, current, L, 3, 1, 4, 0, 0);
    place(reference, current, L, 3, 1, -4, 0, 0);
    detail = paff::analyze_region(current, &reference, 3, 1, r1, 4, zero_predictors);
    check_vector(detail.winner[L], -4, 0, 0);
    CHECK_EQ(detail.inter_cost[L], 16);
}

TEST(tie_break_field_order) {
    for (int p = 0; p < 2; ++p) {
        const int block = T + p;
        paff::Decimated current = random_decimated(64, 64, 3, 100, 255);

        // same vector in both reference fields: own parity first
        paff::Decimated reference = flat_decimated(64, 64, 0);
        place(reference, current, block, 3, 1, 2, -1, 0);
        place(reference, current, block, 3, 1, 2, -1, 1);
        paff::RegionDetail detail = paff::analyze_region(current, &reference, 3, 1, r1, 4, zero_predictors);
        check_vector(detail.winner[block], 2, -1, p);
        CHECK_EQ(detail.inter_cost[block], 12);

        // dyf decides before dx and q
        reference = flat_decimated(64, 64, 0);
        place(reference, current, block, 3, 1, 3, -1, 1 - p);
        place(reference, current, block, 3, 1, -3, 1, p);
        detail = paff::analyze_region(current, &reference, 3, 1, r1, 4, zero_predictors);
        check_vector(detail.winner[block], 3, -1, 1 - p);

        // dx decides before q
        reference = flat_decimated(64, 64, 0);
        place(reference, current, block, 3, 1, 2, 0, p);
        place(reference, current, block, 3, 1, -2, 0, 1 - p);
        detail = paff::analyze_region(current, &reference, 3, 1, r1, 4, zero_predictors);
        check_vector(detail.winner[block], -2, 0, 1 - p);
        CHECK_EQ(detail.inter_cost[block], 8);
    }
}

TEST(row_clamp_band_0) {
    const paff::Decimated reference = random_decimated(64, 64, 4);
    const int x0 = 16;
    bool rows_differ = true;
    for (int j = 0; j < 8; ++j) rows_differ = rows_differ && reference.at(0, x0 + j) != reference.at(1, x0 + j);
    CHECK(rows_differ);

    // U made of frame row 0: dy = -7 reads row 0 only, and costs less than -8
    paff::Decimated current = random_decimated(64, 64, 5);
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) put(current, i, x0 + j, reference.at(0, x0 + j));
    paff::RegionDetail detail = paff::analyze_region(current, &reference, 2, 0, r1, 4, zero_predictors);
    check_vector(detail.winner[U], 0, -7, 0);
    CHECK_EQ(detail.inter_cost[U], 28);

    // field blocks made of field 1 rows clamp(i - 4): rows above the picture are frame row 1
    for (int p = 0; p < 2; ++p) {
        current = random_decimated(64, 64, 6);
        for (int i = 0; i < 8; ++i)
            for (int j = 0; j < 8; ++j)
                put(current, 2 * i + p, x0 + j, reference.at(2 * std::max(i - 4, 0) + 1, x0 + j));
        detail = paff::analyze_region(current, &reference, 2, 0, r1, 4, zero_predictors);
        check_vector(detail.winner[T + p], 0, -4, 1);
        CHECK_EQ(detail.inter_cost[T + p], 16);
    }
}

TEST(row_clamp_last_band) {
    const paff::Decimated reference = random_decimated(64, 64, 7);
    const int x0 = 16;
    bool rows_differ = true;
    for (int j = 0; j < 8; ++j) rows_differ = rows_differ && reference.at(62, x0 + j) != reference.at(63, x0 + j);
    CHECK(rows_differ);

    paff::Decimated current = random_decimated(64, 64, 8);
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) put(current, 56 + i, x0 + j, reference.at(63, x0 + j));
    paff::RegionDetail detail = paff::analyze_region(current, &reference, 2, 3, r1, 4, zero_predictors);
    check_vector(detail.winner[L], 0, 7, 0);
    CHECK_EQ(detail.inter_cost[L], 28);

    // field 0 below the picture is frame row 62, not 63
    for (int p = 0; p < 2; ++p) {
        current = random_decimated(64, 64, 9);
        for (int i = 0; i < 8; ++i)
            for (int j = 0; j < 8; ++j)
                put(current, 2 * (24 + i) + p, x0 + j, reference.at(2 * std::min(28 + i, 31), x0 + j));
        detail = paff::analyze_region(current, &reference, 2, 3, r1, 4, zero_predictors);
        check_vector(detail.winner[T + p], 0, 4, 0);
        CHECK_EQ(detail.inter_cost[T + p], 16);
    }
}

TEST(column_clamp_at_both_edges) {
    paff::Decimated reference = random_decimated(64, 32, 10);
    paff::Decimated current = random_decimated(64, 32, 11);
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) {
            put(current, 16 + i, j, reference.at(16 + i, 0));
            put(current, 16 + i, 56 + j, reference.at(16 + i, 63));
        }
    paff::RegionDetail left = paff::analyze_region(current, &reference, 0, 1, r1, 4, zero_predictors);
    check_vector(left.winner[U], -7, 0, 0);
    paff::RegionDetail right = paff::analyze_region(current, &reference, 7, 1, r1, 4, zero_predictors);
    check_vector(right.winner[U], 7, 0, 0);
}

TEST(intra_availability_at_edges) {
    paff::Decimated current = flat_decimated(32, 32, 100);
    paff::RegionDetail corner = paff::analyze_region(current, nullptr, 0, 0, r1, 4, zero_predictors);
    CHECK_EQ(corner.intra_cost[U], 1792);
    CHECK_EQ(corner.intra_cost[L], 0);
    CHECK_EQ(corner.intra_cost[T], 1792);
    CHECK_EQ(corner.intra_cost[B], 1792);
    CHECK_EQ(corner.frame_cost, 1792);
    CHECK_EQ(corner.field_cost, 3584);

    for (auto [rx, by] : {std::pair{1, 0}, std::pair{0, 1}, std::pair{3, 1}}) {
        paff::RegionDetail detail = paff::analyze_region(current, nullptr, rx, by, r1, 4, zero_predictors);
        for (int k = 0; k < 4; ++k) CHECK_EQ(detail.intra_cost[k], 0);
    }
}

TEST(intra_modes_and_field_top_row) {
    paff::Decimated current = flat_decimated(32, 32, 0);
    for (int y = 0; y < 32; ++y)
        for (int x = 0; x < 32; ++x) put(current, y, x, 5 * y);

    paff::RegionDetail detail = paff::analyze_region(current, nullptr, 1, 0, r1, 4, zero_predictors);
    for (int k = 0; k < 4; ++k) CHECK_EQ(detail.intra_cost[k], 0);

    // neither neighbour: DC 128
    detail = paff::analyze_region(current, nullptr, 0, 0, r1, 4, zero_predictors);
    CHECK_EQ(detail.intra_cost[U], 7072);
    CHECK_EQ(detail.intra_cost[L], 1440);
    CHECK_EQ(detail.intra_cost[T], 5952);
    CHECK_EQ(detail.intra_cost[B], 5632);

    // field blocks take the row above in their own field
    detail = paff::analyze_region(current, nullptr, 0, 1, r1, 4, zero_predictors);
    CHECK_EQ(detail.intra_cost[U], 1440);
    CHECK_EQ(detail.intra_cost[T], 2880);
    CHECK_EQ(detail.intra_cost[B], 2880);
}

TEST(intra_dc_rounding) {
    paff::Decimated current = flat_decimated(32, 32, 0);
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) put(current, i, 8 + j, 1);
    put(current, 7, 7, 4);
    paff::RegionDetail detail = paff::analyze_region(current, nullptr, 1, 0, r1, 4, zero_predictors);
    CHECK_EQ(detail.intra_cost[U], 0);

    current = flat_decimated(32, 32, 0);
    for (int j = 0; j < 8; ++j) put(current, 23, 8 + j, 8);
    put(current, 31, 7, 8);
    for (int i = 0; i < 8; ++i)
        for (int j = 0; j < 8; ++j) put(current, 24 + i, 8 + j, 5);
    detail = paff::analyze_region(current, nullptr, 1, 1, r1, 4, zero_predictors);
    CHECK_EQ(detail.intra_cost[L], 0);
}

TEST(block_cost_is_lower_of_inter_and_intra) {
    paff::Decimated current = flat_decimated(32, 32, 100);
    paff::Decimated reference = flat_decimated(32, 32, 101);
    paff::RegionDetail detail = paff::analyze_region(current, &reference, 0, 0, r1, 0, zero_predictors);
    CHECK_EQ(detail.inter_cost[U], 64);
    CHECK_EQ(detail.intra_cost[U], 1792);
    CHECK_EQ(detail.intra_cost[L], 0);
    CHECK_EQ(detail.frame_cost, 64);
    CHECK_EQ(detail.field_cost, 128);

    detail = paff::analyze_region(current, nullptr, 0, 0, r1, 0, zero_predictors);
    CHECK_EQ(detail.inter_cost[U], 0);
    CHECK_EQ(detail.frame_cost, 1792);
    CHECK_EQ(detail.field_cost, 3584);
}

TEST(saturation) {
    CHECK_EQ(paff::saturate16(65535), 65535);
    CHECK_EQ(paff::saturate16(70000), 65535);
    CHECK_EQ(paff::add_saturating32(1, 2), 3);
    CHECK_EQ(paff::add_saturating32(0xfffffff0u, 0x0f), 0xffffffffu);
    CHECK_EQ(paff::add_saturating32(0xfffffff0u, 0x20), 0xffffffffu);

    paff::Decimated picture = flat_decimated(64, 64, 50);
    std::array<paff::Vector, 4> far{};
    for (auto& vector : far) vector = {1000, 1000, 0};
    paff::RegionDetail detail = paff::analyze_region(picture, &picture, 3, 1, r1, 255, far);
    CHECK_EQ(detail.inter_cost[U], 65535);
    check_vector(detail.winner[U], 8, 8, 0);
    CHECK_EQ(detail.frame_cost, 0);
}

TEST(second_release_ranges) {
    const paff::Ranges r2{8, 12, 6};
    paff::Decimated reference = random_decimated(128, 96, 13);
    paff::Decimated current = flat_decimated(128, 96, 0);
    for (int y = 0; y < 85; ++y)
        for (int x = 0; x < 128; ++x) put(current, y, x, reference.at(y + 11, x));

    paff::RegionDetail detail = paff::analyze_region(current, &reference, 5, 2, r2, 4, zero_predictors);
    check_vector(detail.winner[U], 0, 11, 0);
    check_vector(detail.winner[L], 0, 11, 0);
    check_vector(detail.winner[T], 0, 5, 1);
    check_vector(detail.winner[B], 0, 6, 0);
    CHECK_EQ(detail.inter_cost[U], 44);
    CHECK_EQ(detail.inter_cost[B], 24);

    detail = paff::analyze_region(current, &reference, 5, 2, r1, 4, zero_predictors);
    CHECK(detail.inter_cost[U] > 1000);
    CHECK(detail.inter_cost[B] > 1000);
}

TEST(vector_cost_corners) {
    const paff::Ranges ranges[2] = {r1, {8, 12, 6}};
    for (const paff::Ranges& range : ranges) {
        const int reach = range.x + range.frame_y;
        const int y = 32;
        const int x = 24;
        std::array<paff::Vector, 4> predictors{};
        predictors[U] = {8, range.frame_y, 0};

        // U of region (3, 2) matches only at the corner opposite its predictor
        paff::Decimated reference = flat_decimated(128, 96, 168);
        paff::Decimated current = flat_decimated(128, 96, 168);
        for (int i = 0; i < 8; ++i)
            for (int j = 0; j < 8; ++j) {
                put(current, y + i, x + j, 0);
                put(reference, y - range.frame_y + i, x - 8 + j, 0);
            }
        paff::RegionDetail detail = paff::analyze_region(current, &reference, 3, 2, range, 255, predictors);
        check_vector(detail.winner[U], -8, -range.frame_y, 0);
        CHECK_EQ(detail.inter_cost[U], 255 * 2 * reach);

        // a SAD one lambda below that vector cost at the predictor wins instead
        const int sad = 255 * (2 * reach - 1);
        for (int index = 0; index < 64; ++index)
            put(reference, y + range.frame_y + index / 8, x + 8 + index % 8, sad / 64 + (index < sad % 64));
        detail = paff::analyze_region(current, &reference, 3, 2, range, 255, predictors);
        check_vector(detail.winner[U], 8, range.frame_y, 0);
        CHECK_EQ(detail.inter_cost[U], sad);
    }
}
