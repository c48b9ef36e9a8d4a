#include "host.h"

#include <cstdio>

uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc) {
    for (size_t index = 0; index < length; ++index) {
        crc ^= uint16_t(data[index] << 8);
        for (int bit = 0; bit < 8; ++bit) crc = crc & 0x8000 ? uint16_t(crc << 1 ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

void UsbBridge::error(Time now, const std::string& message) {
    char buffer[48];
    snprintf(buffer, sizeof buffer, "bridge at %.3f us: ", double(now) * 1e-6);
    if (errors.size() < 20) errors.push_back(buffer + message);
}

void UsbBridge::rise(Time now, const UsbPins& pins) {
    ++cycles;

    if (!pins.oe_n && pins.d_enable) error(now, "usb_d driven by the FPGA while OE# is low");

    if (!pins.wr_n) {
        if (txe_n_) {
            ++refused_writes;
        } else {
            if (pins.d_enable != 0xFF) error(now, "WR# low with usb_d not driven");
            to_host.push_back(pins.d_out);
            ++bytes_to_host;
        }
    }

    if (!pins.rd_n && !rxf_n_) {
        if (pins.oe_n || !oe_low_before_) error(now, "RD# low without OE# low since the edge before");
        to_device.pop_front();
        ++bytes_to_device;
    }
    oe_low_before_ = !pins.oe_n;

    // host side of the bridge
    if (host_reading) {
        credit_ += host_rate;
        while (credit_ >= 1 && !to_host.empty()) {
            const uint8_t byte = to_host.front();
            to_host.pop_front();
            credit_ -= 1;
            if (deliver) deliver(byte);
        }
        if (credit_ > 4) credit_ = 4;
    }
}

void UsbBridge::fall() {
    rxf_n_ = hold_rxf || to_device.empty();
    txe_n_ = hold_txe || to_host.size() >= transmit_capacity;
}

Host::Host(UsbBridge& bridge) : bridge_(bridge) {
    bridge_.deliver = [this](uint8_t byte) { receive(byte); };
}

void Host::error(const std::string& message) {
    char buffer[48];
    snprintf(buffer, sizeof buffer, "host at %.3f us: ", double(now) * 1e-6);
    if (errors.size() < 20) errors.push_back(buffer + message);
}

std::vector<uint8_t> Host::request(uint8_t type, uint8_t sequence, uint16_t address, uint32_t data) const {
    std::vector<uint8_t> bytes = {0xA5,
                                  0x5A,
                                  type,
                                  sequence,
                                  uint8_t(address),
                                  uint8_t(address >> 8),
                                  uint8_t(data),
                                  uint8_t(data >> 8),
                                  uint8_t(data >> 16),
                                  uint8_t(data >> 24)};
    const uint16_t crc = crc16(bytes.data() + 2, 8);
    bytes.push_back(uint8_t(crc));
    bytes.push_back(uint8_t(crc >> 8));
    return bytes;
}

uint8_t Host::send(bool write, uint16_t address, uint32_t data) {
    if (outstanding_) error("request sent with one outstanding");
    const uint8_t sequence = next_sequence_++;
    send_raw(request(write ? 0x01 : 0x02, sequence, address, data));
    outstanding_ = true;
    outstanding_write_ = write;
    outstanding_sequence_ = sequence;
    outstanding_address_ = address;
    outstanding_data_ = data;
    answered_ = false;
    return sequence;
}

void Host::send_raw(const std::vector<uint8_t>& bytes) {
    bridge_.to_device.insert(bridge_.to_device.end(), bytes.begin(), bytes.end());
}

void Host::receive(uint8_t byte) {
    if (drop_input) {
        ++dropped_bytes;
        return;
    }
    buffer_.push_back(byte);
    parse();
}

void Host::parse() {
    for (;;) {
        if (buffer_.empty()) return;
        if (buffer_[0] != 0xA5 || (buffer_.size() >= 2 && buffer_[1] != 0x5A)) {
            if (!allow_crc_failures && skipped_bytes == 0) {
                char text[64];
                snprintf(text, sizeof text, "byte %02x outside a packet", buffer_[0]);
                error(text);
            }
            ++skipped_bytes;
            buffer_.pop_front();
            header_reported_ = false;
            continue;
        }
        if (buffer_.size() < 5) return;

        const uint8_t type = buffer_[2];
        const size_t length = buffer_[3] | size_t(buffer_[4]) << 8;
        bool plausible = false;
        switch (type) {
        case 0x81: plausible = length == 8; break;
        case 0x92: plausible = length == 6; break;
        case 0x91: plausible = length >= 5 && (length - 5) % 9 == 0; break;
        case 0x90: plausible = length >= 32 && length % 4 == 0 && (!length_valid || length_valid(type, length)); break;
        default: break;
        }
        if (!plausible) {
            if (!allow_crc_failures) {
                char text[80];
                snprintf(text, sizeof text, "packet header with type %02x and length %zu", type, length);
                error(text);
            }
            ++skipped_bytes;
            buffer_.pop_front();
            header_reported_ = false;
            continue;
        }
        if (!header_reported_) {
            header_reported_ = true;
            if (on_header) on_header(type);
        }
        if (buffer_.size() < length + 7) return;

        std::vector<uint8_t> body(buffer_.begin() + 2, buffer_.begin() + 5 + long(length));
        const uint16_t received = uint16_t(buffer_[5 + length] | buffer_[6 + length] << 8);
        const uint16_t expected = crc16(body.data(), body.size());
        if (received != expected && received != uint16_t(expected ^ 0xFFFF)) {
            ++crc_failures;
            if (!allow_crc_failures) {
                char text[80];
                snprintf(text, sizeof text, "CRC failure on a packet of type %02x, length %zu", type, length);
                error(text);
            }
            buffer_.pop_front();
            header_reported_ = false;
            continue;
        }
        buffer_.erase(buffer_.begin(), buffer_.begin() + long(length) + 7);
        header_reported_ = false;

        DevicePacket packet;
        packet.type = type;
        packet.aborted = received != expected;
        packet.payload.assign(body.begin() + 3, body.end());
        packet.time = now;
        ++packets;
        if (packet.aborted) {
            ++aborted_packets;
            if (!allow_aborted) {
                char text[64];
                snprintf(text, sizeof text, "aborted packet of type %02x", type);
                error(text);
            }
            if (on_packet) on_packet(packet);
            continue;
        }

        if (type == 0x81) {
            const auto& p = packet.payload;
            Answer answer;
            answer.sequence = p[0];
            answer.status = p[1];
            answer.address = uint16_t(p[2] | p[3] << 8);
            answer.data = uint32_t(p[4] | p[5] << 8 | p[6] << 16 | uint32_t(p[7]) << 24);
            answer.time = now;
            if (!outstanding_ || answer.sequence != outstanding_sequence_ || answer.address != outstanding_address_) {
                ++stale_answers;
                if (!allow_stale) {
                    char text[120];
                    snprintf(text, sizeof text, "answer with sequence %u address %04x, expected %u %04x", answer.sequence,
                             answer.address, outstanding_sequence_, outstanding_address_);
                    error(text);
                }
            } else {
                // a reset command with a nonzero mask is answered with zero data
                const uint32_t expected = (answer.address == 0x0002 && outstanding_data_ != 0) ? 0 : outstanding_data_;
                if (outstanding_write_ && answer.status == 0 && answer.data != expected) {
                    char text[96];
                    snprintf(text, sizeof text, "write answer for %04x carries %08x, written %08x", answer.address,
                             answer.data, outstanding_data_);
                    error(text);
                }
                if (answer.status == 0 && !outstanding_write_) error("read answered with write status");
                if (answer.status == 1 && outstanding_write_) error("write answered with read status");
                if (answer.status > 4) error("answer status " + std::to_string(answer.status));
                answer_ = answer;
                answered_ = true;
                outstanding_ = false;
            }
        }
        if (on_packet) on_packet(packet);
    }
}
