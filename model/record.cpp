#include "paff_model.h"

#include <stdexcept>

namespace paff {

namespace {

void put16(std::vector<uint8_t>& out, size_t offset, uint32_t value) {
    out[offset] = uint8_t(value);
    out[offset + 1] = uint8_t(value >> 8);
}

void put32(std::vector<uint8_t>& out, size_t offset, uint32_t value) {
    put16(out, offset, value & 0xffff);
    put16(out, offset + 2, value >> 16);
}

uint16_t get16(const std::vector<uint8_t>& in, size_t offset) {
    return uint16_t(in[offset] | in[offset + 1] << 8);
}

uint32_t get32(const std::vector<uint8_t>& in, size_t offset) {
    return get16(in, offset) | uint32_t(get16(in, offset + 2)) << 16;
}

}  // namespace

std::vector<uint8_t> Record::bytes() const {
    const size_t count = regions.size();
    if (count > 0xffff) throw std::invalid_argument("record has more than 65535 regions");

    std::vector<uint8_t> out(4 * count + 28, 0);
    for (size_t n = 0; n < count; ++n) {
        put16(out, 4 * n, regions[n].frame_cost);
        put16(out, 4 * n + 2, regions[n].field_cost);
    }

    const size_t trailer = 4 * count;
    out[trailer] = channel;
    out[trailer + 1] = uint8_t((field_pair ? 1 : 0) | (reference_valid ? 2 : 0));
    put16(out, trailer + 2, set_number);
    put32(out, trailer + 4, picture_count);
    put16(out, trailer + 8, missed);
    put16(out, trailer + 10, width);
    put16(out, trailer + 12, height);
    put16(out, trailer + 14, uint16_t(count));
    put32(out, trailer + 16, sum_frame);
    put32(out, trailer + 20, sum_field);
    put32(out, trailer + 24, cycles);
    return out;
}

Record Record::parse(const std::vector<uint8_t>& bytes) {
    if (bytes.size() < 28 || bytes.size() % 4 != 0)
        throw std::runtime_error("record of " + std::to_string(bytes.size()) +
                                 " bytes is not 4 N + 28 bytes long");

    const size_t count = (bytes.size() - 28) / 4;
    const size_t trailer = 4 * count;
    if (get16(bytes, trailer + 14) != count)
        throw std::runtime_error("record holds " + std::to_string(count) +
                                 " regions but its N field says " +
                                 std::to_string(get16(bytes, trailer + 14)));

    const uint8_t flags = bytes[trailer + 1];
    if (flags & 0xfc)
        throw std::runtime_error("record flags " + std::to_string(flags) +
                                 " have reserved bits set");

    Record record;
    record.regions.resize(count);
    for (size_t n = 0; n < count; ++n) {
        record.regions[n].frame_cost = get16(bytes, 4 * n);
        record.regions[n].field_cost = get16(bytes, 4 * n + 2);
    }
    record.channel = bytes[trailer];
    record.field_pair = flags & 1;
    record.reference_valid = flags & 2;
    record.set_number = get16(bytes, trailer + 2);
    record.picture_count = get32(bytes, trailer + 4);
    record.missed = get16(bytes, trailer + 8);
    record.width = get16(bytes, trailer + 10);
    record.height = get16(bytes, trailer + 12);
    record.sum_frame = get32(bytes, trailer + 16);
    record.sum_field = get32(bytes, trailer + 20);
    record.cycles = get32(bytes, trailer + 24);
    return record;
}

}  // namespace paff
