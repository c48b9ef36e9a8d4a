#include "sdram_model.h"

#include <cstdio>

namespace {

const char* const command_names[] = {"NOP", "ACTIVE", "READ", "WRITE", "BURST STOP", "PRECHARGE", "REFRESH",
                                     "MODE"};

template <typename... Values>
std::string format(const char* text, Values... values) {
    char buffer[160];
    snprintf(buffer, sizeof buffer, text, values...);
    return buffer;
}

}  // namespace

uint32_t SdramModel::junk(uint32_t key) {
    uint64_t x = key * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return uint32_t(x ^ (x >> 31));
}

const char* SdramModel::name(Command command) {
    return command_names[command];
}

std::string SdramModel::where() const {
    char buffer[64];
    snprintf(buffer, sizeof buffer, "sdram at %.3f us: ", now_ * 1e-6);
    return buffer;
}

void SdramModel::error(const std::string& message) {
    if (errors.size() < 20) errors.push_back(where() + message);
}

void SdramModel::note(const std::string& message) {
    if (notes.size() < 20) notes.push_back(where() + message);
}

bool SdramModel::banks_idle() const {
    for (const Bank& bank : banks_)
        if (bank.active) return false;
    return !(burst_.active && burst_.auto_precharge);
}

bool SdramModel::written(unsigned bank, unsigned row, unsigned column) const {
    auto found = memory_.find(key(bank, row, column));
    return found != memory_.end() && found->second.generation == generation_;
}

uint32_t SdramModel::peek(unsigned bank, unsigned row, unsigned column) const {
    const uint32_t k = key(bank, row, column);
    auto found = memory_.find(k);
    if (found == memory_.end() || found->second.generation != generation_) return junk(k ^ generation_ << 28);
    return found->second.value;
}

void SdramModel::poke(unsigned bank, unsigned row, unsigned column, uint32_t value) {
    memory_[key(bank, row, column)] = Word{value, generation_};
}

unsigned SdramModel::burst_column(const Burst& burst) const {
    if (burst.length >= 1024) return (burst.column + burst.index) & 1023;
    const unsigned block = burst.column & ~(burst.length - 1);
    if (interleaved_) return block | ((burst.column ^ burst.index) & (burst.length - 1));
    return block | ((burst.column + burst.index) & (burst.length - 1));
}

void SdramModel::end_burst(bool interrupted) {
    if (burst_.auto_precharge) {
        Bank& bank = banks_[burst_.bank];
        if (interrupted)
            bank.precharged = now_;
        else if (burst_.write)
            bank.precharged = bank.write_end + timing.wr;
        else
            bank.precharged = now_ + period_;
    }
    burst_.active = false;
}

void SdramModel::check_refresh() {
    if (phase_ != Phase::ready) return;
    while (now_ >= refresh_epoch_ + double(refresh_boundaries_ + 1) * timing.refresh_interval) {
        ++refresh_boundaries_;
        ++refresh_owed_;
    }
    if (refresh_owed_ > timing.refresh_postponed && !contents_lost_) {
        contents_lost_ = true;
        ++generation_;
        note("more than " + std::to_string(timing.refresh_postponed) +
             " refresh intervals without REFRESH, contents lost until the next initialization");
    }
}

void SdramModel::step_burst(const SdramPins& pins) {
    if (!burst_.active) return;

    const unsigned column = burst_column(burst_);
    const uint32_t k = key(burst_.bank, burst_.row, column);
    if (burst_.write) {
        uint32_t value = peek(burst_.bank, burst_.row, column);
        for (int byte = 0; byte < 4; ++byte) {
            if (pins.dqm >> byte & 1) continue;
            const uint32_t lane = 0xFFu << 8 * byte;
            uint32_t data = pins.dq_out;
            if ((pins.dq_enable & lane) != lane) {
                ++undriven_writes;
                data = junk(k + uint32_t(edges));
            }
            value = (value & ~lane) | (data & lane);
        }
        memory_[k] = Word{value, generation_};
        banks_[burst_.bank].write_end = now_;
        ++words_written;
        if ((pins.dqm & 0xF) == 0xF)
            ++masked_writes;
        else
            ++data_words;
        if (on_word) on_word(true, burst_.row << 14 | burst_.bank << 12 | column << 2, value);
    } else {
        const uint32_t value = peek(burst_.bank, burst_.row, column);
        output_[edges + uint64_t(cas_latency_)] = value;
        ++words_read;
        if (on_word) on_word(false, burst_.row << 14 | burst_.bank << 12 | column << 2, value);
    }

    if (++burst_.index == burst_.length) end_burst(false);
}

void SdramModel::rise(Time now, const SdramPins& pins) {
    ++edges;
    now_ = double(now);
    if (last_edge_ >= 0) period_ = now_ - last_edge_;
    last_edge_ = now_;
    if (first_edge_ < 0) first_edge_ = now_;

    // bus contention with the read data the model drives
    if (drive_mask_ & pins.dq_enable) {
        char buffer[96];
        snprintf(buffer, sizeof buffer, "DQ driven by the controller and the SDRAM at once (mask %08x)",
                 drive_mask_ & pins.dq_enable);
        error(buffer);
    }
    output_.erase(output_.begin(), output_.upper_bound(edges));
    dqm_[edges] = pins.dqm;
    if (edges > 4) dqm_.erase(dqm_.begin(), dqm_.lower_bound(edges - 4));

    check_refresh();
    for (int index = 0; index < 4; ++index) {
        const Bank& bank = banks_[index];
        if (bank.active && now_ - bank.activated > timing.ras_max && !ras_max_reported_) {
            ras_max_reported_ = true;
            error("bank " + std::to_string(index) + " open longer than tRAS max");
        }
    }

    // a command counts only when CKE was high at the edge before
    const bool registered = cke_previous_ && pins.cke;
    cke_previous_ = pins.cke;
    if (!registered) {
        if (burst_.active) end_burst(true);
        return;
    }

    Command command = nop;
    if (!pins.cs_n) {
        const unsigned code = unsigned(pins.ras_n) << 2 | unsigned(pins.cas_n) << 1 | unsigned(pins.we_n);
        static const Command decode[8] = {mode, refresh, precharge, activate, write, read, burst_stop, nop};
        command = decode[code];
    }
    ++commands[command];
    if (on_command && command != nop) on_command(command, pins.ba & 3, pins.a & 0x1FFF);
    if (command == nop) {
        step_burst(pins);
        return;
    }

    const unsigned ba = pins.ba & 3;
    const unsigned a = pins.a & 0x1FFF;
    if (trace)
        fprintf(stderr, "%.3f us %s ba %u a %04x dqm %x\n", now_ * 1e-6, command_names[command], ba, a, pins.dqm);

    // initialization
    if (phase_ == Phase::power_up) {
        if (now_ - first_edge_ < timing.power_up) {
            error(format("%s during the power-up wait, %.1f us after the clock started", command_names[command],
                         (now_ - first_edge_) * 1e-6));
            phase_ = Phase::need_precharge;
            return;
        }
        phase_ = Phase::need_precharge;
    }
    if (phase_ == Phase::need_precharge) {
        if (command != precharge || !(a & 0x400)) {
            error(std::string(command_names[command]) + " before the first PRECHARGE ALL of the initialization");
            return;
        }
        phase_ = Phase::need_refresh_and_mode;
        init_refreshes_ = 0;
        mode_set_ = false;
    }

    // command spacing
    if (mode_edge_ != 0 && edges - mode_edge_ < uint64_t(timing.mrd_clocks))
        error(std::string(command_names[command]) + " within tMRD of MODE");
    if ((command == activate || command == refresh || command == mode) && now_ - last_refresh_ < timing.rfc)
        error(format("%s within tRFC of REFRESH (%.1f ns)", command_names[command], (now_ - last_refresh_) * 1e-3));

    switch (command) {
    case activate: {
        Bank& bank = banks_[ba];
        if (phase_ != Phase::ready) error("ACTIVE before the initialization completed");
        if (contents_lost_) error("ACTIVE after missed refreshes without a new initialization");
        if (bank.active) error("ACTIVE to bank " + std::to_string(ba) + " that is already open");
        if (now_ - bank.precharged < timing.rp)
            error(format("tRP violated, ACTIVE %.1f ns after PRECHARGE", (now_ - bank.precharged) * 1e-3));
        if (now_ - bank.activated < timing.rc)
            error(format("tRC violated, ACTIVE %.1f ns after ACTIVE", (now_ - bank.activated) * 1e-3));
        if (now_ - last_activate_ < timing.rrd)
            error(format("tRRD violated, ACTIVE %.1f ns after ACTIVE", (now_ - last_activate_) * 1e-3));
        bank.active = true;
        bank.row = a;
        bank.activated = now_;
        last_activate_ = now_;
        step_burst(pins);
        break;
    }
    case read:
    case write: {
        Bank& bank = banks_[ba];
        const char* name = command_names[command];
        if (!bank.active) {
            error(std::string(name) + " to bank " + std::to_string(ba) + " that is not open");
            step_burst(pins);
            break;
        }
        if (now_ - bank.activated < timing.rcd)
            error(format("tRCD violated, %s %.1f ns after ACTIVE", name, (now_ - bank.activated) * 1e-3));
        if (burst_.active) end_burst(true);
        if (command == write) output_.erase(output_.upper_bound(edges), output_.end());
        burst_.active = true;
        burst_.write = command == write;
        burst_.auto_precharge = a & 0x400;
        burst_.bank = ba;
        burst_.row = bank.row;
        burst_.column = a & 0x3FF;
        burst_.length = command == write && single_write_ ? 1 : burst_length_;
        burst_.index = 0;
        if (burst_.auto_precharge) bank.active = false;
        step_burst(pins);
        break;
    }
    case burst_stop:
        if (burst_.active && burst_.auto_precharge) error("BURST STOP of a burst with auto precharge");
        if (burst_.active) end_burst(true);
        break;
    case precharge: {
        for (unsigned index = 0; index < 4; ++index) {
            if (!(a & 0x400) && index != ba) continue;
            Bank& bank = banks_[index];
            if (!bank.active) continue;
            if (now_ - bank.activated < timing.ras)
                error(format("tRAS violated, PRECHARGE %.1f ns after ACTIVE", (now_ - bank.activated) * 1e-3));
            if (now_ - bank.write_end < timing.wr)
                error(format("tWR violated, PRECHARGE %.1f ns after the last write data",
                             (now_ - bank.write_end) * 1e-3));
            bank.active = false;
            bank.precharged = now_;
        }
        if (burst_.active && ((a & 0x400) || burst_.bank == ba)) end_burst(true);
        step_burst(pins);
        break;
    }
    case refresh: {
        if (!banks_idle()) error("REFRESH with a bank open");
        for (const Bank& bank : banks_)
            if (now_ - bank.precharged < timing.rp)
                error(format("tRP violated, REFRESH %.1f ns after PRECHARGE", (now_ - bank.precharged) * 1e-3));
        last_refresh_ = now_;
        ++refreshes;
        if (phase_ == Phase::ready) {
            if (refresh_owed_ > -timing.refresh_postponed) --refresh_owed_;
        } else {
            ++init_refreshes_;
        }
        break;
    }
    case mode: {
        if (!banks_idle()) error("MODE with a bank open");
        for (const Bank& bank : banks_)
            if (now_ - bank.precharged < timing.rp)
                error(format("tRP violated, MODE %.1f ns after PRECHARGE", (now_ - bank.precharged) * 1e-3));
        if (ba != 0) error("MODE to the extended mode register, which is not modeled");
        static const unsigned lengths[8] = {1, 2, 4, 8, 0, 0, 0, 1024};
        burst_length_ = lengths[a & 7];
        interleaved_ = a & 8;
        cas_latency_ = int(a >> 4 & 7);
        single_write_ = a & 0x200;
        if (burst_length_ == 0 || (burst_length_ == 1024 && interleaved_)) {
            error("MODE with a reserved burst length");
            burst_length_ = 1;
        }
        if (cas_latency_ != timing.cas_latency)
            error("MODE with CAS latency " + std::to_string(cas_latency_) + ", the part needs " +
                  std::to_string(timing.cas_latency));
        if (a & 0x180) error("MODE with a reserved operating mode");
        mode_edge_ = edges;
        if (phase_ == Phase::ready) {
            ++initializations;
            contents_lost_ = false;
            refresh_epoch_ = now_;
            refresh_owed_ = 0;
            refresh_boundaries_ = 0;
        } else {
            mode_set_ = true;
        }
        break;
    }
    case nop:
        break;
    }

    if (phase_ == Phase::need_refresh_and_mode && mode_set_ && init_refreshes_ >= 2) {
        phase_ = Phase::ready;
        ++initializations;
        refresh_epoch_ = now_;
        refresh_owed_ = 0;
        refresh_boundaries_ = 0;
    }
}

void SdramModel::fall() {
    auto found = output_.find(edges + 1);
    if (found == output_.end()) {
        drive_mask_ = 0;
        return;
    }
    auto mask = dqm_.find(edges - 1);
    const unsigned dqm = mask == dqm_.end() ? 0 : mask->second;
    drive_mask_ = 0;
    for (int byte = 0; byte < 4; ++byte)
        if (!(dqm >> byte & 1)) drive_mask_ |= 0xFFu << 8 * byte;
    drive_value_ = found->second;
    if (drive_mask_) ++data_words;
}
