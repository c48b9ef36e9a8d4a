#include "bench.h"

#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <stdexcept>

std::string text(const char* format, ...) {
    char buffer[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    return buffer;
}

std::vector<Case>& case_list() {
    static std::vector<Case> cases;
    return cases;
}

double Clock::half(double at) const {
    const double ppm = offset_ppm + wander_ppm * std::sin(2 * M_PI * at / wander_period);
    return period * (1 + 1e-6 * ppm) / 2;
}

void Clock::stop_for(double now, double gap) {
    running = false;
    restart = now + gap;
}

Bench::Bench(const std::vector<std::string>& arguments) : context(new VerilatedContext) {
    std::vector<const char*> argv = {"tb"};
    for (const std::string& argument : arguments) {
        argv.push_back(argument.c_str());
        if (argument == "+sdram_trace") sdram.trace = true;
    }
    context->commandArgs(int(argv.size()), argv.data());
    context->randReset(2);
    top.reset(new TB_TOP(context.get(), "top"));

    const int precision = context->timeprecision();
    if (precision > -12) fail("simulation time precision coarser than 1 ps");
    for (int exponent = -12; exponent > precision; --exponent) time_scale_ *= 10;

    reference.period = 40000;
    reference.pin = &top->clk_25m;
    fifo.period = 1e6 / 60.0;
    fifo.offset_ppm = 50;
    fifo.pin = &top->usb_clkout;
    fifo.next = 3100;
    uint8_t* pins[3] = {&top->video0_pclk, &top->video1_pclk, &top->video2_pclk};
    const double offsets[3] = {-310, 120, 380};
    for (int n = 0; n < 3; ++n) {
        pixel[n].period = 1e6 / 74.25;
        pixel[n].offset_ppm = offsets[n];
        pixel[n].wander_ppm = 40;
        pixel[n].wander_period = 700e6 + 230e6 * n;
        pixel[n].pin = pins[n];
        pixel[n].next = 1700 + 2900 * n;
        video[n].port = n;
        video[n].stop_clock = [this, n](Time gap) { pixel[n].stop_for(double(now), double(gap)); };
    }

    top->reset_n = 0;
    top->usb_rxf_n = 1;
    top->usb_txe_n = 1;
    for (int n = 0; n < 3; ++n) apply_video(n);
    top->eval();

    host.on_packet = [this](const DevicePacket& packet) {
        packets.push_back(packet);
        if (on_packet) on_packet(packet);
    };
    at(1 * us, [this] { top->reset_n = 1; });
}

Bench::~Bench() {
    top->final();
}

void Bench::fail(const std::string& message) {
    if (failures.size() < 40) failures.push_back(text("%.3f us: ", double(now) * 1e-6) + message);
}

void Bench::collect_model_errors() {
    for (const auto& message : sdram.errors) failures.push_back(message);
    for (const auto& message : bridge.errors) failures.push_back(message);
    for (const auto& message : host.errors) failures.push_back(message);
    sdram.errors.clear();
    bridge.errors.clear();
    host.errors.clear();
}

void Bench::at(Time when, std::function<void()> action) {
    timers_.emplace(when, std::move(action));
}

void Bench::apply_video(int port) {
    const VideoPins& pins = video_pins[port];
    switch (port) {
    case 0:
        top->video0_hsync = pins.hsync, top->video0_vsync = pins.vsync, top->video0_de = pins.de;
        top->video0_y = pins.y, top->video0_c = pins.c;
        break;
    case 1:
        top->video1_hsync = pins.hsync, top->video1_vsync = pins.vsync, top->video1_de = pins.de;
        top->video1_y = pins.y, top->video1_c = pins.c;
        break;
    default:
        top->video2_hsync = pins.hsync, top->video2_vsync = pins.vsync, top->video2_de = pins.de;
        top->video2_y = pins.y, top->video2_c = pins.c;
        break;
    }
}

void Bench::step() {
    Clock* clocks[5] = {&reference, &pixel[0], &pixel[1], &pixel[2], &fifo};

    // nearest event
    double next = 1e30;
    for (Clock* clock : clocks) {
        if (clock->running)
            next = std::min(next, clock->next);
        else if (clock->restart >= 0)
            next = std::min(next, clock->restart);
    }
    Time target = Time(std::llround(next));
    if (!timers_.empty()) target = std::min(target, timers_.begin()->first);
    if (top->eventsPending()) target = std::min(target, Time(top->nextTimeSlot() / time_scale_));
    if (target < now) target = now;

    // pin levels just before the edges
    SdramPins memory;
    memory.cke = top->sdram_cke;
    memory.cs_n = top->sdram_cs_n;
    memory.ras_n = top->sdram_ras_n;
    memory.cas_n = top->sdram_cas_n;
    memory.we_n = top->sdram_we_n;
    memory.ba = top->sdram_ba;
    memory.a = top->sdram_a;
    memory.dqm = top->sdram_dqm;
    memory.dq_out = top->sdram_dq__out;
    memory.dq_enable = top->sdram_dq__en;
    UsbPins link;
    link.rd_n = top->usb_rd_n;
    link.wr_n = top->usb_wr_n;
    link.oe_n = top->usb_oe_n;
    link.d_out = top->usb_d__out;
    link.d_enable = top->usb_d__en;

    now = target;
    context->time(now * time_scale_);
    int edges[5] = {};
    for (int index = 0; index < 5; ++index) {
        Clock& clock = *clocks[index];
        if (!clock.running && clock.restart >= 0 && Time(std::llround(clock.restart)) <= now) {
            clock.running = true;
            clock.restart = -1;
            clock.next = double(now) + clock.half(double(now));
        }
        if (clock.running && Time(std::llround(clock.next)) <= now) {
            clock.level = !clock.level;
            *clock.pin = clock.level;
            edges[index] = clock.level ? 1 : -1;
            clock.next += clock.half(clock.next);
        }
    }
    top->eval();
    ++steps;

    // The models follow the pins from the first release of the board reset on,
    // and through every later reset. Until the first clock edges in reset the
    // design's flops hold the random values of --x-initial, where configuration
    // would have set them.
    if (top->reset_n) configured_ = true;
    const bool sdram_clk = top->sdram_clk;
    if (sdram_clk && !sdram_clk_ && configured_) sdram.rise(now, memory);
    if (!sdram_clk && sdram_clk_) sdram.fall();
    sdram_clk_ = sdram_clk;

    host.now = now;
    if (edges[4] > 0 && configured_) {
        bridge.rise(now, link);
        if (on_fifo_rise) on_fifo_rise(link);
    }
    if (edges[4] < 0) {
        bridge.fall();
        top->usb_rxf_n = bridge.rxf_n();
        top->usb_txe_n = bridge.txe_n();
    }

    for (int n = 0; n < 3; ++n) {
        if (edges[1 + n] > 0 && on_pixel_rise) on_pixel_rise(n);
        if (edges[1 + n] != 0 && video[n].edge(now, edges[1 + n] > 0, video_pins[n])) apply_video(n);
    }

    // bidirectional pins: what the design reads back
    junk_ = junk_ * 1664525u + 1013904223u;
    const uint32_t own = top->sdram_dq__out & top->sdram_dq__en;
    const uint32_t model = sdram.drive_value() & sdram.drive_mask();
    top->sdram_dq = model | (own & ~sdram.drive_mask()) | (junk_ & ~sdram.drive_mask() & ~top->sdram_dq__en);
    if (!top->usb_oe_n)
        top->usb_d = bridge.presented();
    else
        top->usb_d = uint8_t((top->usb_d__out & top->usb_d__en) | (junk_ >> 24 & ~top->usb_d__en));

    while (!timers_.empty() && timers_.begin()->first <= now) {
        auto action = std::move(timers_.begin()->second);
        timers_.erase(timers_.begin());
        action();
    }
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout) {
    const Time end = now + timeout;
    while (now < end) {
        if (done()) return true;
        step();
        if ((steps & 1023) == 0 && (!sdram.errors.empty() || !bridge.errors.empty() || !host.errors.empty()))
            throw std::runtime_error("stopped at the first model error");
    }
    return done();
}

void Bench::run_for(Time duration) {
    run_until([] { return false; }, duration);
}

Answer Bench::access(bool write, uint16_t address, uint32_t data, Time timeout) {
    if (host.outstanding()) host.forget_outstanding();
    host.send(write, address, data);
    if (!run_until([this] { return host.answered(); }, timeout)) {
        fail(text("no answer to the %s of %04x within %.0f us", write ? "write" : "read", address,
                  double(timeout) * 1e-6));
        host.forget_outstanding();
        Answer none;
        none.status = 0xFF;
        return none;
    }
    return host.answer();
}

uint32_t Bench::read(uint16_t address) {
    const Answer answer = access(false, address, 0);
    if (answer.status != 1 && answer.status != 0xFF)
        fail(text("read of %04x answered with status %u", address, answer.status));
    return answer.data;
}

void Bench::write(uint16_t address, uint32_t data) {
    const Answer answer = access(true, address, data);
    if (answer.status != 0 && answer.status != 0xFF)
        fail(text("write of %04x answered with status %u", address, answer.status));
}
