#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

using Time = uint64_t;  // picoseconds

struct SdramPins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    unsigned ba = 0;
    unsigned a = 0;
    unsigned dqm = 0;
    uint32_t dq_out = 0;
    uint32_t dq_enable = 0;
};

struct SdramTiming {
    double rcd = 18000;
    double rp = 18000;
    double ras = 42000;
    double ras_max = 100e6;
    double rc = 60000;
    double rrd = 12000;
    double wr = 15000;
    double rfc = 60000;
    int mrd_clocks = 2;
    double refresh_interval = 7812500;  // 64 ms / 8,192 rows
    int refresh_postponed = 8;
    double power_up = 100e6;
    int cas_latency = 3;
};

class SdramModel {
public:
    enum Command { nop, activate, read, write, burst_stop, precharge, refresh, mode };

    SdramTiming timing;
    bool trace = false;

    // every word that moves on the bus, with its byte address in the address map
    std::function<void(bool write, uint32_t address, uint32_t value)> on_word;

    // every command other than NOP that the part registers
    std::function<void(Command command, unsigned ba, unsigned a)> on_command;

    void rise(Time now, const SdramPins& pins);
    void fall();

    // read data the model drives between the falling edges around a rising edge
    uint32_t drive_value() const { return drive_value_; }
    uint32_t drive_mask() const { return drive_mask_; }

    bool failed() const { return !errors.empty(); }
    std::vector<std::string> errors;
    std::vector<std::string> notes;

    bool initialized() const { return phase_ == Phase::ready; }
    bool bank_open(unsigned bank) const { return banks_[bank & 3].active; }
    double activated(unsigned bank) const { return banks_[bank & 3].activated; }
    bool written(unsigned bank, unsigned row, unsigned column) const;
    uint32_t peek(unsigned bank, unsigned row, unsigned column) const;
    void poke(unsigned bank, unsigned row, unsigned column, uint32_t value);
    static uint32_t junk(uint32_t key);
    static const char* name(Command command);

    uint64_t edges = 0;
    uint64_t commands[8] = {};
    uint64_t words_read = 0;
    uint64_t words_written = 0;

    // words on the data pins with DQM low, the definition of BUS_DATA_CYCLES
    uint64_t data_words = 0;
    uint64_t masked_writes = 0;
    uint64_t undriven_writes = 0;
    uint64_t refreshes = 0;
    uint64_t initializations = 0;

private:
    enum class Phase { power_up, need_precharge, need_refresh_and_mode, ready };
    struct Bank {
        bool active = false;
        unsigned row = 0;
        double activated = -1e18;
        double precharged = -1e18;
        double write_end = -1e18;
    };
    struct Burst {
        bool active = false;
        bool write = false;
        bool auto_precharge = false;
        unsigned bank = 0;
        unsigned row = 0;
        unsigned column = 0;
        unsigned length = 0;
        unsigned index = 0;
    };
    struct Word {
        uint32_t value;
        uint32_t generation;
    };

    void error(const std::string& message);
    void note(const std::string& message);
    std::string where() const;
    void end_burst(bool interrupted);
    unsigned burst_column(const Burst& burst) const;
    uint32_t key(unsigned bank, unsigned row, unsigned column) const { return bank << 23 | row << 10 | column; }
    void step_burst(const SdramPins& pins);
    void check_refresh();
    bool banks_idle() const;

    Phase phase_ = Phase::power_up;
    double now_ = 0;
    double first_edge_ = -1;
    double period_ = 8000;
    double last_edge_ = -1;
    bool cke_previous_ = false;
    bool mode_set_ = false;
    int init_refreshes_ = 0;
    unsigned burst_length_ = 1;
    bool interleaved_ = false;
    bool single_write_ = false;
    int cas_latency_ = 3;
    uint64_t mode_edge_ = 0;
    double last_refresh_ = -1e18;
    double last_activate_ = -1e18;
    double refresh_epoch_ = 0;
    int64_t refresh_owed_ = 0;
    uint64_t refresh_boundaries_ = 0;
    bool contents_lost_ = false;
    bool ras_max_reported_ = false;
    uint32_t generation_ = 0;
    Bank banks_[4];
    Burst burst_;
    std::map<uint64_t, uint32_t> output_;   // read data by the edge it is sampled at
    std::map<uint64_t, unsigned> dqm_;      // DQM by edge, for the read mask latency
    std::unordered_map<uint32_t, Word> memory_;
    uint32_t drive_value_ = 0;
    uint32_t drive_mask_ = 0;
};
