#pragma once

#include "host.h"
#include "sdram_model.h"
#include "video_source.h"

#include TB_TOP_HEADER
#include "verilated.h"

#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

constexpr Time ns = 1000;
constexpr Time us = 1000000;

struct Clock {
    double period = 0;  // picoseconds
    double offset_ppm = 0;
    double wander_ppm = 0;
    double wander_period = 1e9;
    bool running = true;
    bool level = false;
    double next = 0;
    double restart = -1;
    uint8_t* pin = nullptr;

    double half(double at) const;
    void stop_for(double now, double gap);
};

class Bench {
public:
    explicit Bench(const std::vector<std::string>& arguments);
    ~Bench();

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<TB_TOP> top;
    Time now = 0;
    uint64_t steps = 0;

    Clock reference;
    Clock pixel[3];
    Clock fifo;

    SdramModel sdram;
    UsbBridge bridge;
    Host host{bridge};
    VideoSource video[3];
    VideoPins video_pins[3];
    std::vector<DevicePacket> packets;
    std::function<void(const DevicePacket&)> on_packet;
    std::function<void(int port)> on_pixel_rise;
    std::function<void(const UsbPins& pins)> on_fifo_rise;

    void at(Time when, std::function<void()> action);
    void step();
    bool run_until(const std::function<bool()>& done, Time timeout);
    void run_for(Time duration);

    Answer access(bool write, uint16_t address, uint32_t data, Time timeout = 300 * us);
    uint32_t read(uint16_t address);
    void write(uint16_t address, uint32_t data);

    void fail(const std::string& message);
    bool failed() const { return !failures.empty(); }
    void collect_model_errors();
    std::vector<std::string> failures;

private:
    void apply_video(int port);
    std::multimap<Time, std::function<void()>> timers_;
    uint64_t time_scale_ = 1;
    bool sdram_clk_ = false;
    bool configured_ = false;
    uint32_t junk_ = 0x9E3779B9;
};

struct Case {
    std::string name;
    bool standin = false;
    std::vector<std::string> plusargs;
    std::function<void(Bench&)> run;
};

std::vector<Case>& case_list();
struct CaseRegistration {
    CaseRegistration(const Case& entry) { case_list().push_back(entry); }
};

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
