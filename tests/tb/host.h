#pragma once

#include "sdram_model.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc = 0xFFFF);

struct UsbPins {
    bool rd_n = true;
    bool wr_n = true;
    bool oe_n = true;
    uint8_t d_out = 0;
    uint8_t d_enable = 0;
};

// FT232H-class synchronous FIFO: a byte moves at a rising CLKOUT edge where
// RD# (with OE#) or WR# is low and RXF# or TXE# was low before the edge
class UsbBridge {
public:
    std::deque<uint8_t> to_device;
    std::deque<uint8_t> to_host;
    size_t transmit_capacity = 1024;
    double host_rate = 0.8;  // bytes per CLKOUT cycle that the host reads
    bool host_reading = true;
    bool hold_txe = false;
    bool hold_rxf = false;
    std::function<void(uint8_t)> deliver;

    void rise(Time now, const UsbPins& pins);
    void fall();
    bool rxf_n() const { return rxf_n_; }
    bool txe_n() const { return txe_n_; }
    uint8_t presented() const { return to_device.empty() ? uint8_t(0xC3) : to_device.front(); }

    std::vector<std::string> errors;
    uint64_t cycles = 0;
    uint64_t bytes_to_device = 0;
    uint64_t bytes_to_host = 0;
    uint64_t refused_writes = 0;

private:
    void error(Time now, const std::string& message);
    bool rxf_n_ = true;
    bool txe_n_ = true;
    bool oe_low_before_ = false;
    double credit_ = 0;
};

struct Answer {
    uint8_t sequence = 0;
    uint8_t status = 0;
    uint16_t address = 0;
    uint32_t data = 0;
    Time time = 0;
};

struct DevicePacket {
    uint8_t type = 0;
    bool aborted = false;
    std::vector<uint8_t> payload;
    Time time = 0;
};

class Host {
public:
    explicit Host(UsbBridge& bridge);

    std::vector<uint8_t> request(uint8_t type, uint8_t sequence, uint16_t address, uint32_t data) const;
    uint8_t send(bool write, uint16_t address, uint32_t data);
    void send_raw(const std::vector<uint8_t>& bytes);
    void receive(uint8_t byte);
    void forget_outstanding() { outstanding_ = false; }

    bool outstanding() const { return outstanding_; }
    bool answered() const { return answered_; }
    const Answer& answer() const { return answer_; }

    Time now = 0;
    bool allow_crc_failures = false;
    bool allow_aborted = false;
    bool allow_stale = false;
    bool drop_input = false;
    std::function<void(const DevicePacket&)> on_packet;
    std::function<void(uint8_t type)> on_header;
    std::function<bool(uint8_t type, size_t length)> length_valid;

    std::vector<std::string> errors;
    uint64_t packets = 0;
    uint64_t crc_failures = 0;
    uint64_t aborted_packets = 0;
    uint64_t stale_answers = 0;
    uint64_t skipped_bytes = 0;
    uint64_t dropped_bytes = 0;

private:
    void parse();
    void error(const std::string& message);

    UsbBridge& bridge_;
    std::deque<uint8_t> buffer_;
    uint8_t next_sequence_ = 1;
    bool outstanding_ = false;
    bool outstanding_write_ = false;
    uint8_t outstanding_sequence_ = 0;
    uint16_t outstanding_address_ = 0;
    uint32_t outstanding_data_ = 0;
    bool answered_ = false;
    Answer answer_;
    bool header_reported_ = false;
};
