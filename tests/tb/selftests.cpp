#include "bench.h"
#include "pictures.h"

#include <memory>
#include <stdexcept>

namespace {

uint32_t standin_pattern(unsigned index) {
    return 0xA0000000u | index << 24 | 0x5C0000u | 0x3000u | index << 8 | 0x90u | index;
}

void sdram_clean(Bench& bench) {
    bench.run_for(300 * us);
    if (!bench.sdram.initialized()) bench.fail("the SDRAM model never saw the initialization complete");
    if (bench.sdram.refreshes < 30) bench.fail(text("only %llu refreshes", (unsigned long long)bench.sdram.refreshes));
    for (unsigned index = 0; index < 8; ++index) {
        uint32_t expected = standin_pattern(index);
        if (index == 3) expected = (expected & ~0xFFu) | (SdramModel::junk(1u << 23 | 5u << 10 | 11u) & 0xFF);
        const uint32_t written = bench.sdram.peek(1, 5, 8 + index);
        const uint32_t copied = bench.sdram.peek(1, 5, 16 + index);
        if (written != expected) bench.fail(text("word %u written as %08x, expected %08x", index, written, expected));
        if (copied != written) bench.fail(text("word %u read back as %08x, written %08x", index, copied, written));
    }
}

void sdram_planted(Bench& bench, const std::string& expected) {
    try {
        bench.run_for(300 * us);
    } catch (const std::runtime_error&) {
    }
    bool caught = false;
    for (const std::string& message : bench.sdram.errors)
        if (message.find(expected) != std::string::npos) caught = true;
    if (!caught) {
        bench.fail("planted fault not caught, expected an SDRAM error with '" + expected + "'");
        return;
    }
    printf("  caught: %s\n", bench.sdram.errors.front().c_str());
    bench.sdram.errors.clear();
}

std::vector<uint8_t> device_packet(uint8_t type, const std::vector<uint8_t>& payload, bool aborted) {
    std::vector<uint8_t> bytes = {0xA5, 0x5A, type, uint8_t(payload.size()), uint8_t(payload.size() >> 8)};
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    uint16_t crc = crc16(bytes.data() + 2, bytes.size() - 2);
    if (aborted) crc ^= 0xFFFF;
    bytes.push_back(uint8_t(crc));
    bytes.push_back(uint8_t(crc >> 8));
    return bytes;
}

void link_loopback(Bench& bench) {
    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    if (crc16(check, 9) != 0x29B1) bench.fail(text("CRC-16 check value %04x, expected 29b1", crc16(check, 9)));

    bench.bridge.transmit_capacity = 48;
    for (Time start = 20 * us; start < 400 * us; start += 7 * us) {
        bench.at(start, [&bench] { bench.bridge.hold_txe = true; });
        bench.at(start + 2 * us, [&bench] { bench.bridge.hold_txe = false; });
    }
    bench.run_for(10 * us);

    std::vector<uint8_t> record(156);
    for (size_t index = 0; index < record.size(); ++index) record[index] = uint8_t(index * 37 + (index >> 3));
    record[40] = 0xA5;
    record[41] = 0x5A;
    const std::vector<uint8_t> answer = {7, 1, 0x04, 0x00, 0x11, 0x22, 0x33, 0x44};
    const std::vector<uint8_t> event = {2, 1, 9, 0, 0, 0};

    struct Sent {
        uint8_t type;
        std::vector<uint8_t> payload;
        bool aborted;
    };
    const std::vector<Sent> sent = {
        {0x81, answer, false}, {0x92, event, false}, {0x90, record, false}, {0x90, record, true}, {0x92, event, false}};
    for (const Sent& packet : sent) bench.host.send_raw(device_packet(packet.type, packet.payload, packet.aborted));

    // a packet with a bad CRC, then five stray bytes, then a good event
    std::vector<uint8_t> broken = device_packet(0x92, event, false);
    broken[7] ^= 0x40;
    bench.host.send_raw(broken);
    bench.host.send_raw({0x12, 0xA5, 0x00, 0x5A, 0x77});
    bench.host.send_raw(device_packet(0x92, {1, 4, 3, 0, 0, 0}, false));

    bench.host.allow_aborted = true;
    bench.host.allow_stale = true;
    bench.host.allow_crc_failures = true;
    bench.run_until([&bench] { return bench.packets.size() >= 6; }, 500 * us);

    if (bench.packets.size() != 6) {
        bench.fail(text("%zu packets came back, expected 6", bench.packets.size()));
        return;
    }
    for (size_t index = 0; index < sent.size(); ++index) {
        const DevicePacket& packet = bench.packets[index];
        if (packet.type != sent[index].type || packet.payload != sent[index].payload ||
            packet.aborted != sent[index].aborted)
            bench.fail(text("packet %zu came back changed", index));
    }
    if (bench.packets[5].payload[1] != 4) bench.fail("the event after the stray bytes came back changed");
    if (bench.host.aborted_packets != 1) bench.fail("aborted packet not recognized");
    if (bench.host.crc_failures != 1) bench.fail(text("%llu CRC failures, expected 1", (unsigned long long)bench.host.crc_failures));
    if (bench.host.stale_answers != 1) bench.fail("answer without a request not flagged as stale");
    if (bench.bridge.refused_writes == 0) bench.fail("TXE# never refused a byte, so flow control went untested");
}

// applies the port rules of the specification to the driven pins
class PortMonitor {
public:
    int width = 0, height = 0;
    std::vector<PortPicture> log;
    std::vector<std::string> errors;

    void sample(Time now, bool hsync, bool vsync, bool de) {
        if (last_sample_ && now - last_sample_ > 1 * us) abort(now);
        last_sample_ = now;
        ++clock_;
        if (hsync && !hsync_) {
            if (last_hsync_) period_ = clock_ - last_hsync_;
            last_hsync_ = clock_;
        }
        if (vsync && !vsync_) {
            const uint64_t p = clock_ - last_hsync_;
            const bool second = period_ && 4 * p >= period_ && 4 * p < 3 * period_;
            if (!second) {
                abort(now);
                PortPicture entry;
                entry.count = count_++;
                entry.start = now;
                log.push_back(entry);
                field_ = 0;
                lines_ = 0;
            } else if (open() && field_ == 0 && lines_ == height / 2) {
                field_ = 1;
                lines_ = 0;
            } else {
                abort(now);
            }
        }
        if (de) ++run_;
        if (!de && de_) {
            if (open()) {
                if (run_ != width) abort(now);
                if (open() && ++lines_ > height / 2) abort(now);
                if (open() && field_ == 1 && lines_ == height / 2) {
                    log.back().state = PortPicture::complete;
                    log.back().end = now;
                }
            }
            run_ = 0;
        }
        hsync_ = hsync, vsync_ = vsync, de_ = de;
    }

private:
    bool open() const { return !log.empty() && log.back().state == PortPicture::open; }
    void abort(Time now) {
        if (open()) {
            log.back().state = PortPicture::aborted;
            log.back().end = now;
        }
    }
    Time last_sample_ = 0;
    uint64_t clock_ = 0, last_hsync_ = 0, period_ = 0;
    bool hsync_ = false, vsync_ = false, de_ = false;
    int run_ = 0, lines_ = 0, field_ = 0;
    uint32_t count_ = 0;
};

void video_rules(Bench& bench) {
    Scene scene;
    scene.kind = "pan";
    auto store = std::make_shared<PictureStore>();
    store->generate(scene, 9);
    auto monitors = std::make_shared<std::vector<PortMonitor>>(3);

    for (int n = 0; n < 3; ++n) {
        VideoSource& video = bench.video[n];
        video.pictures = 9;
        video.format.field_blank = 6;
        video.row = [store](int source, int row) { return store->row(source, row); };
        (*monitors)[size_t(n)].width = video.format.width;
        (*monitors)[size_t(n)].height = video.format.height;
    }
    // port 0 loses its clock mid-picture and returns mid-picture, then its syncs
    // and returns at a picture start. port 1 loses syncs and returns mid-picture.
    using E = SourceEvent;
    bench.video[0].events = {{E::loss, 1, 0, 10, true}, {E::return_mid_picture, 2, 1, 5, false},
                             {E::loss, 4, 1, 3, false}, {E::return_at_start, 6, 0, 0, false}};
    bench.video[1].events = {{E::loss, 2, 0, 20, false}, {E::return_mid_picture, 3, 0, 12, false}};

    bench.on_pixel_rise = [&bench, monitors](int n) {
        const VideoPins& pins = bench.video_pins[n];
        (*monitors)[size_t(n)].sample(bench.now, pins.hsync, pins.vsync, pins.de);
        (void)pins.y;
    };
    for (int n = 0; n < 3; ++n) bench.video[n].start();
    bench.run_until([&bench] { return bench.video[0].done() && bench.video[1].done() && bench.video[2].done(); },
                    20000 * us);

    const int expected_complete[3] = {5, 7, 9};
    for (int n = 0; n < 3; ++n) {
        const auto& source = bench.video[n].log;
        const auto& seen = (*monitors)[size_t(n)].log;
        int complete = 0;
        if (source.size() != seen.size())
            bench.fail(text("port %d: the source logged %zu picture starts, the port rules see %zu", n, source.size(),
                            seen.size()));
        for (size_t index = 0; index < std::min(source.size(), seen.size()); ++index) {
            if (source[index].count != seen[index].count || source[index].state != seen[index].state)
                bench.fail(text("port %d: picture start %zu is %d in the source log and %d by the port rules", n,
                                index, int(source[index].state), int(seen[index].state)));
            complete += source[index].state == PortPicture::complete;
        }
        if (complete != expected_complete[n])
            bench.fail(text("port %d: %d whole pictures, expected %d", n, complete, expected_complete[n]));
    }
    // picture 6 of port 0 follows a return at its start and must be whole
    const auto& log = bench.video[0].log;
    bool whole = false;
    for (const PortPicture& entry : log) whole |= entry.source == 6 && entry.state == PortPicture::complete;
    if (!whole) bench.fail("port 0: the picture at the return was not seen whole");
}

CaseRegistration registrations[] = {
    Case{"self_sdram_clean", true, {}, sdram_clean},
    Case{"self_sdram_plant_init", true, {"+plant_init"},
         [](Bench& bench) { sdram_planted(bench, "during the power-up wait"); }},
    Case{"self_sdram_plant_tras", true, {"+plant_tras"}, [](Bench& bench) { sdram_planted(bench, "tRAS violated"); }},
    Case{"self_sdram_plant_idle_read", true, {"+plant_idle_read"},
         [](Bench& bench) { sdram_planted(bench, "READ to bank 2 that is not open"); }},
    Case{"self_sdram_plant_refresh", true, {"+plant_refresh"},
         [](Bench& bench) { sdram_planted(bench, "missed refreshes"); }},
    Case{"self_link_loopback", true, {}, link_loopback},
    Case{"self_video_rules", true, {}, video_rules},
};

}  // namespace
