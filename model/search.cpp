#include "paff_model.h"

#include <algorithm>
#include <cstdlib>
#include <limits>

namespace paff {

namespace {

constexpr int kBlock = 8;

// block rows of the current picture, U L T B
int block_row(int block, int by, int i) {
    switch (block) {
    case 0: return 16 * by + i;
    case 1: return 16 * by + 8 + i;
    case 2: return 2 * (8 * by + i);
    default: return 2 * (8 * by + i) + 1;
    }
}

struct Block {
    uint8_t pixels[kBlock * kBlock];
};

Block current_block(const Decimated& current, int block, int rx, int by) {
    Block out;
    for (int i = 0; i < kBlock; ++i)
        for (int j = 0; j < kBlock; ++j)
            out.pixels[kBlock * i + j] = current.at(block_row(block, by, i), 8 * rx + j);
    return out;
}

// reference rows and columns around one block, clamped once when gathered
struct Window {
    int rows = 0;
    int columns = 0;
    std::vector<uint8_t> pixels;
};

template <typename RowMap>
Window gather(const Decimated& reference, int rows, int first_column, int columns, RowMap row_of) {
    Window window;
    window.rows = rows;
    window.columns = columns;
    window.pixels.resize(size_t(rows) * columns);
    for (int w = 0; w < rows; ++w) {
        int row = row_of(w);
        for (int c = 0; c < columns; ++c)
            window.pixels[size_t(w) * columns + c] =
                reference.at(row, std::clamp(first_column + c, 0, reference.width - 1));
    }
    return window;
}

uint32_t block_sad(const Block& block, const Window& window, int row, int column) {
    uint32_t sum = 0;
    for (int i = 0; i < kBlock; ++i) {
        const uint8_t* ref = &window.pixels[size_t(row + i) * window.columns + column];
        const uint8_t* cur = &block.pixels[kBlock * i];
        for (int j = 0; j < kBlock; ++j) sum += uint32_t(std::abs(int(cur[j]) - int(ref[j])));
    }
    return sum;
}

struct Winner {
    uint32_t cost = std::numeric_limits<uint32_t>::max();
    Vector vector;
};

Winner search_frame(const Decimated& reference, const Block& block, int x0, int y, const Ranges& ranges,
                    uint8_t lambda, const Vector& predictor) {
    const int last_row = reference.height - 1;
    Window window = gather(reference, kBlock + 2 * ranges.frame_y, x0 - ranges.x, kBlock + 2 * ranges.x,
                           [&](int w) { return std::clamp(y - ranges.frame_y + w, 0, last_row); });

    Winner best;
    for (int dy = -ranges.frame_y; dy <= ranges.frame_y; ++dy) {
        for (int dx = -ranges.x; dx <= ranges.x; ++dx) {
            uint32_t cost = block_sad(block, window, dy + ranges.frame_y, dx + ranges.x) +
                            lambda * uint32_t(std::abs(dx - predictor.dx) + std::abs(dy - predictor.dy));
            if (cost < best.cost) best = {cost, {dx, dy, 0}};
        }
    }
    return best;
}

Winner search_field(const Decimated& reference, const Block& block, int x0, int t0, int parity,
                    const Ranges& ranges, uint8_t lambda, const Vector& predictor) {
    const int last_field_row = reference.height / 2 - 1;
    Window windows[2];
    for (int q = 0; q < 2; ++q)
        windows[q] = gather(reference, kBlock + 2 * ranges.field_y, x0 - ranges.x, kBlock + 2 * ranges.x,
                            [&](int w) {
                                return 2 * std::clamp(t0 - ranges.field_y + w, 0, last_field_row) + q;
                            });

    const int order[2] = {parity, 1 - parity};
    Winner best;
    for (int dyf = -ranges.field_y; dyf <= ranges.field_y; ++dyf) {
        for (int dx = -ranges.x; dx <= ranges.x; ++dx) {
            uint32_t vector_cost =
                lambda * uint32_t(std::abs(dx - predictor.dx) + std::abs(dyf - predictor.dy));
            for (int q : order) {
                uint32_t cost = block_sad(block, windows[q], dyf + ranges.field_y, dx + ranges.x) + vector_cost;
                if (cost < best.cost) best = {cost, {dx, dyf, q}};
            }
        }
    }
    return best;
}

uint32_t flat_sad(const Block& block, int value) {
    uint32_t sum = 0;
    for (uint8_t pixel : block.pixels) sum += uint32_t(std::abs(int(pixel) - value));
    return sum;
}

uint16_t intra_cost(const Decimated& current, const Block& block, int block_index, int rx, int by) {
    const int x0 = 8 * rx;
    const bool frame_block = block_index < 2;
    const int first_row = block_row(block_index, by, 0);
    const bool has_left = x0 > 0;
    const bool has_top = frame_block ? first_row > 0 : by > 0;

    int left[kBlock] = {};
    int top[kBlock] = {};
    int left_sum = 0;
    int top_sum = 0;
    if (has_left) {
        for (int i = 0; i < kBlock; ++i) {
            left[i] = current.at(block_row(block_index, by, i), x0 - 1);
            left_sum += left[i];
        }
    }
    if (has_top) {
        // a field block's top row is the same field's row above, two frame rows up
        const int top_row = frame_block ? first_row - 1 : first_row - 2;
        for (int j = 0; j < kBlock; ++j) {
            top[j] = current.at(top_row, x0 + j);
            top_sum += top[j];
        }
    }

    int dc = 128;
    if (has_left && has_top)
        dc = (left_sum + top_sum + 8) >> 4;
    else if (has_left)
        dc = (left_sum + 4) >> 3;
    else if (has_top)
        dc = (top_sum + 4) >> 3;
    uint32_t best = flat_sad(block, dc);

    if (has_left) {
        uint32_t sum = 0;
        for (int i = 0; i < kBlock; ++i)
            for (int j = 0; j < kBlock; ++j) sum += uint32_t(std::abs(block.pixels[kBlock * i + j] - left[i]));
        best = std::min(best, sum);
    }
    if (has_top) {
        uint32_t sum = 0;
        for (int i = 0; i < kBlock; ++i)
            for (int j = 0; j < kBlock; ++j) sum += uint32_t(std::abs(block.pixels[kBlock * i + j] - top[j]));
        best = std::min(best, sum);
    }
    return saturate16(best);
}

}  // namespace

uint16_t saturate16(uint32_t value) { return uint16_t(std::min<uint32_t>(value, 0xffff)); }

RegionDetail analyze_region(const Decimated& current, const Decimated* reference, int rx, int by,
                            const Ranges& ranges, uint8_t lambda, const std::array<Vector, 4>& predictors) {
    RegionDetail detail;
    uint32_t cost[4];
    for (int k = 0; k < 4; ++k) {
        Block block = current_block(current, k, rx, by);
        detail.intra_cost[k] = intra_cost(current, block, k, rx, by);
        cost[k] = detail.intra_cost[k];
        if (!reference) continue;

        Winner winner = k < 2 ? search_frame(*reference, block, 8 * rx, block_row(k, by, 0), ranges, lambda,
                                             predictors[k])
                              : search_field(*reference, block, 8 * rx, 8 * by, k - 2, ranges, lambda,
                                             predictors[k]);
        detail.inter_cost[k] = saturate16(winner.cost);
        detail.winner[k] = winner.vector;
        cost[k] = std::min(cost[k], uint32_t(detail.inter_cost[k]));
    }
    detail.frame_cost = saturate16(cost[0] + cost[1]);
    detail.field_cost = saturate16(cost[2] + cost[3]);
    return detail;
}

}  // namespace paff
