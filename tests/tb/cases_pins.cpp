#include "harness.h"

#include <climits>

namespace {

// reset pulse of the reset controller, 64 cycles of the 25 MHz reference
constexpr Time RESET_PULSE = 2560 * ns;
constexpr Time FIFO_CYCLE = 16667;
constexpr Time PIXEL_STOP = 15 * us;
constexpr uint32_t FORMAT_256X64 = 0x00200100;

// events as the host received them
struct Event {
    Time time;
    int channel;
    int code;
    uint32_t count;
};

std::vector<Event> events_in(const Bench& bench, Time from, Time to) {
    std::vector<Event> list;
    for (const DevicePacket& packet : bench.packets) {
        if (packet.type != 0x92 || packet.aborted || packet.time < from || packet.time > to) continue;
        const auto& p = packet.payload;
        list.push_back({packet.time, p[0], p[1],
                        uint32_t(p[2]) | uint32_t(p[3]) << 8 | uint32_t(p[4]) << 16 | uint32_t(p[5]) << 24});
    }
    return list;
}

std::vector<Event> source_losses(const Bench& bench, int channel, Time from, Time to) {
    std::vector<Event> list;
    for (const Event& event : events_in(bench, from, to))
        if (event.code == 1 && event.channel == channel) list.push_back(event);
    return list;
}

std::string listed(const std::vector<Event>& list) {
    std::string line;
    for (const Event& event : list)
        line += text("%schannel %d code %d count %u at %.3f us", line.empty() ? "" : ", ", event.channel, event.code,
                     event.count, double(event.time) * 1e-6);
    return line;
}

// bridge pins at each rising edge of the fifo clock, as the bridge model takes them
struct LinkSample {
    Time time;
    UsbPins pins;
    bool read;
    bool written;
};

class LinkWatch {
public:
    explicit LinkWatch(Bench& bench) : bench_(bench) {
        bench.on_fifo_rise = [this](const UsbPins& pins) {
            const bool read = !pins.rd_n && !bench_.bridge.rxf_n();
            const bool written = !pins.wr_n && !bench_.bridge.txe_n();
            samples.push_back({bench_.now, pins, read, written});
        };
    }
    ~LinkWatch() { bench_.on_fifo_rise = nullptr; }

    size_t first_read_after(Time when) const {
        for (size_t index = 0; index < samples.size(); ++index)
            if (samples[index].time > when && samples[index].read) return index;
        return samples.size();
    }

    std::vector<LinkSample> samples;

private:
    Bench& bench_;
};

// Every edge from `from` to `to` must find RD#, WR# and OE# high and usb_d
// released. Times in the message count from `origin`.
void expect_link_quiet(Bench& bench, const LinkWatch& link, Time from, Time to, Time origin, const char* reset) {
    const char* names[3] = {"usb_rd_n", "usb_wr_n", "usb_oe_n"};
    int low[4] = {};
    Time first[4] = {}, last[4] = {};
    for (const LinkSample& sample : link.samples) {
        if (sample.time < from || sample.time > to) continue;
        const bool bad[4] = {!sample.pins.rd_n, !sample.pins.wr_n, !sample.pins.oe_n, sample.pins.d_enable != 0};
        for (int pin = 0; pin < 4; ++pin) {
            if (!bad[pin]) continue;
            if (low[pin]++ == 0) first[pin] = sample.time;
            last[pin] = sample.time;
        }
    }
    for (int pin = 0; pin < 4; ++pin) {
        if (!low[pin]) continue;
        bench.fail(text("%s: %s at %d fifo edges from %.3f to %.3f us, inside the reset (at least %.3f to %.3f us), "
                        "where the bridge strobes must be high and usb_d released",
                        reset, pin < 3 ? text("%s low", names[pin]).c_str() : "usb_d driven", low[pin],
                        double(first[pin] - origin) * 1e-6, double(last[pin] - origin) * 1e-6,
                        double(from - origin) * 1e-6, double(to - origin) * 1e-6));
    }
}

// the first OE# fall after `after` leads the first RD# low by exactly one edge
void expect_oe_lead(Bench& bench, const LinkWatch& link, Time after, Time origin, const char* reset) {
    const auto& samples = link.samples;
    size_t oe = 0;
    while (oe < samples.size() && (samples[oe].time <= after || samples[oe].pins.oe_n)) ++oe;
    size_t rd = oe;
    while (rd < samples.size() && samples[rd].pins.rd_n) ++rd;
    if (rd >= samples.size()) {
        bench.fail(text("%s: no read of the bridge after the reset", reset));
        return;
    }
    if (rd - oe != 1)
        bench.fail(text("%s: usb_oe_n fell at %.3f us and usb_rd_n at %.3f us, %zu fifo cycles later, where OE# must "
                        "lead RD# by one cycle",
                        reset, double(samples[oe].time - origin) * 1e-6, double(samples[rd].time - origin) * 1e-6,
                        rd - oe));
}

// Every pixel clock is idle from configuration, so no port leaves hunting and
// no event may come. Then port 0 locks and its clock stops inside a picture and
// between pictures, and the clock of port 2, which hunts without a source,
// stops as well. Each stop of port 0 gives one source loss after its clock runs
// again, and port 2 gives none.
void source_loss_clock_stop(Bench& bench) {
    Run run(bench, 256, 64, 3);
    Scene scene;
    run.scenes(scene, 3);
    for (Clock& clock : bench.pixel) clock.running = false;

    // power-up with idle pixel clocks
    bench.run_for(4 * us);
    Time core_up = 0;
    while (!core_up && bench.now < 100 * us) {
        const Answer answer = bench.access(false, STATUS, 0);
        if (answer.status == 1) core_up = bench.now;
    }
    if (!core_up) {
        bench.fail("no STATUS read served within 100 us of power-up");
        return;
    }
    while (bench.now < core_up + 50 * us)
        if (bench.read(ID) != 0x50414646) bench.fail("ID does not read PAFF");
    const uint32_t status = bench.read(STATUS);
    if ((status & 0x1F) != 0x11)
        bench.fail(text("STATUS %08x with the pixel clocks idle, expected the PLL locked, the fifo clock present and "
                        "no pixel clock", status));
    const std::vector<Event> idle = events_in(bench, 0, bench.now);
    if (!idle.empty())
        bench.fail("power-up with every pixel clock idle: " + listed(idle) +
                   " within 50 us of the core domain serving requests, although a hunting port raises no source "
                   "loss and no clock has run again");

    // the clocks start at unrelated phases
    for (int n = 0; n < 3; ++n) bench.pixel[n].restart = double(bench.now) + 310e3 * (n + 1);
    const Time clocks_started = bench.now;
    run.bring_up(false);
    bench.write(channel_register(0, PORT_FORMAT), FORMAT_256X64);
    bench.write(channel_register(0, LANE_CONTROL), 0);
    bench.write(channel_register(0, PORT_CONTROL), 1);

    // short field blanking, and blanking lines after field 2 for the stop between pictures
    VideoSource& video = bench.video[0];
    video.format.field_blank = 8;
    video.format.field_tail[1] = 6;
    using E = SourceEvent;
    video.events = {{E::loss, 0, 0, 20, true},
                    {E::return_at_start, 1, 0, 0, false},
                    {E::loss, 1, 1, 35, true},
                    {E::return_at_start, 2, 0, 0, false}};
    video.loss_gap = PIXEL_STOP;
    video.start();

    auto wait_stop = [&bench](Time& stopped, Time& restarted) {
        if (!bench.run_until([&bench] { return !bench.pixel[0].running; }, 2000 * us)) return false;
        stopped = bench.now;
        if (!bench.run_until([&bench] { return bench.pixel[0].running; }, 2 * PIXEL_STOP)) return false;
        restarted = bench.now;
        return true;
    };

    // stop inside field 1 of picture 0
    if (!run.wait_line(0, 0, 10, 1000 * us)) {
        bench.fail("port 0 never reached field 1 of picture 0");
        return;
    }
    uint32_t port = bench.read(channel_register(0, PORT_STATUS));
    if ((port & 5) != 5) bench.fail(text("PORT_STATUS %08x before the stop in a picture, expected locked and capturing",
                                         port));
    Time stopped[2] = {}, restarted[2] = {};
    if (!wait_stop(stopped[0], restarted[0])) {
        bench.fail("pixel clock 0 did not stop and run again in picture 0");
        return;
    }

    // port 2 hunts without a source while its clock stops low
    bench.run_for(30 * us);
    bench.run_until([&bench] { return !bench.pixel[2].level; }, 1 * us);
    const Time hunting_stop = bench.now;
    bench.pixel[2].stop_for(double(bench.now), double(PIXEL_STOP));

    // stop in the blanking after field 2 of picture 1
    if (!run.wait_line(0, 1, 33, 1000 * us)) {
        bench.fail("port 0 never reached the blanking after picture 1");
        return;
    }
    port = bench.read(channel_register(0, PORT_STATUS));
    if ((port & 5) != 1) bench.fail(text("PORT_STATUS %08x before the stop between pictures, expected locked and not "
                                         "capturing", port));
    if (!wait_stop(stopped[1], restarted[1])) {
        bench.fail("pixel clock 0 did not stop and run again after picture 1");
        return;
    }
    bench.run_for(100 * us);
    const Time end = bench.now;

    // events of each window
    const char* where[2] = {"inside picture 0", "between pictures 1 and 2"};
    const Time next[2] = {stopped[1], end};
    for (int stop = 0; stop < 2; ++stop) {
        const std::vector<Event> during = source_losses(bench, 0, stopped[stop], restarted[stop]);
        if (!during.empty())
            bench.fail(text("pixel clock 0 stopped %s from %.3f to %.3f us: ", where[stop],
                            double(stopped[stop]) * 1e-6, double(restarted[stop]) * 1e-6) +
                       listed(during) + " while it was stopped, but source loss is raised once the clock runs again");
        const std::vector<Event> after = source_losses(bench, 0, restarted[stop] + 1, next[stop]);
        if (after.size() != 1)
            bench.fail(text("pixel clock 0 stopped %s: %zu source loss events after it ran again at %.3f us (%s), "
                            "expected exactly one",
                            where[stop], after.size(), double(restarted[stop]) * 1e-6, listed(after).c_str()));
    }
    const std::vector<Event> early = events_in(bench, clocks_started, stopped[0]);
    for (const Event& event : early)
        if (event.code == 1) bench.fail("source loss before any clock stopped: " + listed({event}));
    for (int channel = 1; channel < 3; ++channel) {
        const std::vector<Event> hunting = source_losses(bench, channel, clocks_started, end);
        if (!hunting.empty())
            bench.fail(text("port %d hunts without a source%s: ", channel,
                            channel == 2 ? text(", its clock stopped at %.3f us", double(hunting_stop) * 1e-6).c_str()
                                         : "") +
                       listed(hunting) + ", although a hunting port raises no source loss");
    }
}

// The host sends a read of VERSION and 600 bytes without a sync right behind
// it, so RXF# stays low for 612 bytes. The answer must leave between read
// turns of at most 16 bytes.
void link_read_turns(Bench& bench) {
    constexpr size_t FILLER = 600, ANSWER_BYTES = 15;
    bench.run_for(4 * us);
    if (bench.read(ID) != 0x50414646) bench.fail("ID does not read PAFF");
    const uint32_t link_before = bench.read(LINK_STATUS);

    LinkWatch link(bench);
    Host& host = bench.host;
    host.send(false, VERSION, 0);
    host.send_raw(std::vector<uint8_t>(FILLER, 0x00));
    const size_t sent = bench.bridge.to_device.size();
    if (!bench.run_until([&] { return host.answered() && bench.bridge.to_device.empty(); }, 200 * us))
        bench.fail(text("the VERSION answer %s and %zu of %zu bytes read within 200 us",
                        host.answered() ? "arrived" : "did not arrive", sent - bench.bridge.to_device.size(), sent));
    bench.run_for(2 * us);

    // read turns around the answer bytes
    size_t turn = 0, read = 0, written = 0, first_turn = 0, longest = 0, longest_at = 0, left = sent;
    for (const LinkSample& sample : link.samples) {
        if (sample.read) {
            ++turn;
            ++read;
        }
        if (!sample.written || written >= ANSWER_BYTES) continue;
        if (written == 0)
            first_turn = turn;
        else if (turn > longest) {
            longest = turn;
            longest_at = written;
        }
        turn = 0;
        if (++written == ANSWER_BYTES) left = sent - read;
    }
    printf("  link: %zu bytes read before the first answer byte, read turns of at most %zu bytes between answer bytes, "
           "%zu of %zu bytes left in the bridge when the answer was out\n",
           first_turn, longest, left, sent);

    if (!host.answered())
        bench.fail("no answer to the read of VERSION");
    else if (host.answer().status != 1 || host.answer().data != (0x00020100u | SEARCH_RELEASE))
        bench.fail(text("VERSION answered with status %u data %08x", host.answer().status, host.answer().data));
    if (written < ANSWER_BYTES)
        bench.fail(text("%zu bytes written to the bridge, the answer has %zu", written, ANSWER_BYTES));
    else if (left == 0)
        bench.fail(text("the answer left only after all %zu bytes from the host were read, its first byte after a "
                        "read turn of %zu bytes, although a read turn ends after 16 bytes while bytes wait to be "
                        "written",
                        sent, first_turn));
    if (longest > 16)
        bench.fail(text("a read turn of %zu bytes before answer byte %zu, although a read turn ends after 16 bytes "
                        "while bytes wait to be written",
                        longest, longest_at + 1));

    // bytes outside a request are passed over by the hunt for the sync
    const uint32_t link_after = bench.read(LINK_STATUS);
    printf("  LINK_STATUS %08x before and %08x after\n", link_before, link_after);
}

// Channel 1 captures two pictures with its lane disabled, and a pixel reset
// comes in field 1 of the second. The source then sends blanking lines alone,
// so no later picture start can end the slot of the broken picture.
void reset_pixel_slot(Bench& bench) {
    Run run(bench, 256, 64, 2);
    Scene scene;
    run.scenes(scene, 2);
    run.bring_up(false);
    bench.write(channel_register(1, PORT_FORMAT), FORMAT_256X64);
    bench.write(channel_register(1, LANE_CONTROL), 0);
    bench.write(channel_register(1, PORT_CONTROL), 1);
    VideoSource& video = bench.video[1];
    video.start();

    if (!bench.run_until([&video] { return video.picture() == 1; }, 2000 * us) || !run.wait_line(1, 0, 15, 1000 * us)) {
        bench.fail("port 1 never reached field 1 of its second picture");
        return;
    }
    run.reset(PIXEL0 << 1);
    const Time answered = bench.now;
    video.new_epoch(bench.now);

    auto expect_slot_freed = [&bench](const char* when) {
        const uint32_t missed = bench.read(channel_register(1, MISSED_TOTAL));
        const uint32_t ring = bench.read(channel_register(1, RING_STATUS));
        if (missed != 1 || ring != 0x00001400)
            bench.fail(text("%s: channel 1 MISSED_TOTAL %u and RING_STATUS %08x (%u committed, %u free), expected 1 "
                            "and 00001400, because at a pixel reset the capture writer returns the slot being written "
                            "to free and counts the picture as missed",
                            when, missed, ring, ring & 0x1F, ring >> 8 & 0x1F));
    };
    bench.run_for(answered + 200 * us - bench.now);
    expect_slot_freed("200 us after the answer to the pixel1 reset");

    // blanking lines, HSYNC alone, once the second picture is out
    if (!bench.run_until([&video] { return video.done(); }, 1000 * us)) bench.fail("source 1 did not finish");
    video.format.lead_lines = INT_MAX;
    video.start();
    bench.run_for(answered + 1400 * us - bench.now);
    expect_slot_freed("1.4 ms after the answer to the pixel1 reset");
}

// A fifo reset command, with a read of ID placed in the bridge 1 us after
// the command was read, then the board reset pin low for 5 us with a read of
// ID placed at its fall. The strobes stay high through each reset, and the
// waiting request is read with OE# one cycle ahead of RD#.
void reset_fifo_strobes(Bench& bench) {
    bench.run_for(4 * us);
    if (bench.read(ID) != 0x50414646) bench.fail("ID does not read PAFF");
    Host& host = bench.host;
    LinkWatch link(bench);

    // fifo reset command
    bool reset_answered = false;
    bench.on_packet = [&reset_answered](const DevicePacket& packet) {
        if (packet.type == 0x81 && !packet.aborted && packet.payload[2] == RESET_COMMAND && packet.payload[3] == 0)
            reset_answered = true;
    };
    host.allow_stale = true;
    host.send(true, RESET_COMMAND, FIFO);
    if (!bench.run_until([&bench] { return bench.bridge.to_device.empty(); }, 20 * us)) {
        bench.fail("the fifo reset command was not read from the bridge");
        return;
    }
    const Time command = bench.now;
    bench.run_for(1 * us);
    host.forget_outstanding();
    host.send(false, ID, 0);
    if (!bench.run_until([&] { return host.answered() && reset_answered; }, 300 * us))
        bench.fail(text("fifo reset: answers missing, reset %d, ID %d", int(reset_answered), int(host.answered())));
    else if (host.answer().status != 1 || host.answer().data != 0x50414646)
        bench.fail(text("fifo reset: ID behind it answered with status %u data %08x", host.answer().status,
                        host.answer().data));
    host.allow_stale = false;
    bench.on_packet = nullptr;

    // The pulse starts after the command was read and ends before the first
    // byte of the waiting request, at most 1 us before it.
    const size_t first = link.first_read_after(command + 1 * us);
    if (first >= link.samples.size()) {
        bench.fail("fifo reset: the request placed in the bridge was never read");
        return;
    }
    const Time first_byte = link.samples[first].time;
    const Time from = first_byte - RESET_PULSE + FIFO_CYCLE;
    const Time to = std::max(command + RESET_PULSE, first_byte - 1 * us);
    printf("  fifo reset: request placed at +1.000 us, first byte read at +%.3f us, strobes checked from +%.3f to "
           "+%.3f us\n",
           double(first_byte - command) * 1e-6, double(from - command) * 1e-6, double(to - command) * 1e-6);
    expect_link_quiet(bench, link, from, to, command, "fifo reset, times from the command");
    expect_oe_lead(bench, link, command + 1 * us, command, "fifo reset, times from the command");

    // board reset pin with a request waiting in the bridge
    bench.run_for(5 * us);
    link.samples.clear();
    bench.top->reset_n = 0;
    const Time fall = bench.now;
    host.send(false, ID, 0);
    bench.run_for(5 * us);
    bench.top->reset_n = 1;
    const Time rise = bench.now;
    if (!bench.run_until([&host] { return host.answered(); }, 300 * us))
        bench.fail("board reset: no answer to the ID read waiting in the bridge");
    else if (host.answer().status != 1 || host.answer().data != 0x50414646)
        bench.fail(text("board reset: ID answered with status %u data %08x", host.answer().status,
                        host.answer().data));
    expect_link_quiet(bench, link, fall + FIFO_CYCLE, rise + RESET_PULSE, fall,
                      "board reset pin low for 5 us, times from its fall");
    expect_oe_lead(bench, link, fall, fall, "board reset pin low for 5 us, times from its fall");
}

CaseRegistration registrations[] = {
    Case{"source_loss_clock_stop", false, {}, source_loss_clock_stop},
    Case{"link_read_turns", false, {}, link_read_turns},
    Case{"reset_pixel_slot", false, {}, reset_pixel_slot},
    Case{"reset_fifo_strobes", false, {}, reset_fifo_strobes},
};

}  // namespace
