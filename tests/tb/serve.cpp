#include "trace_check.h"

#include <cerrno>
#include <chrono>
#include <csignal>
#include <cstring>
#include <map>
#include <set>
#include <sstream>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>
#include <unistd.h>

extern std::string case_directory;

namespace {

constexpr uint64_t never = ~uint64_t(0);

std::string quoted(std::string value) {
    for (char& c : value)
        if (c == '"' || c == '\\' || c < ' ') c = '\'';
    return "\"" + value + "\"";
}

std::string hex_text(const std::vector<uint8_t>& bytes) {
    static const char digits[] = "0123456789abcdef";
    std::string result;
    result.reserve(2 * bytes.size());
    for (uint8_t byte : bytes) {
        result += digits[byte >> 4];
        result += digits[byte & 15];
    }
    return result;
}

bool parse_hex(const std::string& word, std::vector<uint8_t>& bytes) {
    if (word.empty() || word.size() % 2) return false;
    for (size_t at = 0; at < word.size(); at += 2) {
        unsigned value = 0;
        for (size_t k = at; k < at + 2; ++k) {
            const char c = char(tolower(word[k]));
            if (c >= '0' && c <= '9')
                value = value * 16 + unsigned(c - '0');
            else if (c >= 'a' && c <= 'f')
                value = value * 16 + unsigned(c - 'a' + 10);
            else
                return false;
        }
        bytes.push_back(uint8_t(value));
    }
    return true;
}

bool parse_number(const std::string& word, uint64_t& value, int base = 10) {
    if (word.empty()) return false;
    size_t start = 0;
    if (base == 16 && word.size() > 2 && word[0] == '0' && (word[1] == 'x' || word[1] == 'X')) start = 2;
    errno = 0;
    char* end = nullptr;
    value = strtoull(word.c_str() + start, &end, base);
    return errno == 0 && end && *end == 0 && word[start] != '-' && word[start] != '+';
}

bool packet_plausible(uint8_t type, size_t length) {
    switch (type) {
    case 0x81: return length == 8;
    case 0x92: return length == 6;
    case 0x91: return length >= 5 && (length - 5) % 9 == 0;
    case 0x90: return length >= 32 && length % 4 == 0;
    default: return false;
    }
}

struct Request {
    uint8_t type = 0;
    uint8_t sequence = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

// requests found in the bytes sent to the device, by the receiver's hunting rule
class RequestParser {
public:
    std::vector<Request> push(const std::vector<uint8_t>& bytes) {
        std::vector<Request> found;
        held_.insert(held_.end(), bytes.begin(), bytes.end());
        while (!held_.empty()) {
            if (held_[0] != 0xA5 || (held_.size() >= 2 && held_[1] != 0x5A)) {
                held_.pop_front();
                continue;
            }
            if (held_.size() < 12) break;
            uint8_t body[8];
            std::copy_n(held_.begin() + 2, 8, body);
            const uint16_t crc = uint16_t(held_[10] | held_[11] << 8);
            if (crc != crc16(body, 8) || (body[0] != 0x01 && body[0] != 0x02)) {
                held_.pop_front();
                continue;
            }
            Request request;
            request.type = body[0];
            request.sequence = body[1];
            request.address = uint16_t(body[2] | body[3] << 8);
            request.data = uint32_t(body[4] | body[5] << 8 | body[6] << 16 | uint32_t(body[7]) << 24);
            found.push_back(request);
            held_.erase(held_.begin(), held_.begin() + 12);
        }
        return found;
    }

private:
    std::deque<uint8_t> held_;
};

// Device bytes on their way to the host. An answer packet is held until its
// CRC is known, so that a fault can swallow it whole. Every other packet
// passes as it comes, its length taken from its header.
class Tap {
public:
    std::function<void(uint8_t)> emit;
    std::function<bool(const std::vector<uint8_t>& packet)> swallow;
    std::function<long()> record_flip;  // payload offset to flip in this record, or -1

    void push(uint8_t byte) {
        if (body_left_) {
            if (long(body_index_) == flip_at_) byte ^= 0xFF;
            ++body_index_;
            --body_left_;
            emit(byte);
            return;
        }
        held_.push_back(byte);
        scan();
    }

    void flush() {
        for (uint8_t byte : held_) emit(byte);
        held_.clear();
    }

private:
    void scan() {
        while (!held_.empty() && !body_left_) {
            if (held_[0] != 0xA5 || (held_.size() >= 2 && held_[1] != 0x5A)) {
                emit(held_.front());
                held_.pop_front();
                continue;
            }
            if (held_.size() < 5) return;
            const uint8_t type = held_[2];
            const size_t length = held_[3] | size_t(held_[4]) << 8;
            if (!packet_plausible(type, length)) {
                emit(held_.front());
                held_.pop_front();
                continue;
            }
            if (type == 0x81) {
                if (held_.size() < 15) return;
                const std::vector<uint8_t> packet(held_.begin(), held_.begin() + 15);
                const uint16_t received = uint16_t(packet[13] | packet[14] << 8);
                const uint16_t expected = crc16(packet.data() + 2, 11);
                if (received != expected && received != uint16_t(expected ^ 0xFFFF)) {
                    emit(held_.front());
                    held_.pop_front();
                    continue;
                }
                held_.erase(held_.begin(), held_.begin() + 15);
                if (!swallow(packet))
                    for (uint8_t byte : packet) emit(byte);
                continue;
            }
            flip_at_ = type == 0x90 ? record_flip() : -1;
            for (int k = 0; k < 5; ++k) emit(held_[size_t(k)]);
            held_.erase(held_.begin(), held_.begin() + 5);
            body_left_ = length + 2;
            body_index_ = 0;
            std::vector<uint8_t> rest(held_.begin(), held_.end());
            held_.clear();
            for (uint8_t byte : rest) push(byte);
            return;
        }
    }

    std::deque<uint8_t> held_;
    size_t body_left_ = 0;
    size_t body_index_ = 0;
    long flip_at_ = -1;
};

struct CommandRow {
    uint64_t cycle;
    uint8_t command;
    uint16_t ba;
    uint16_t a;
};

struct SettingsRow {
    uint64_t cycle;
    int channel;
    unsigned pending;
};

// the trace unit as the requests and answers show it
struct Arming {
    TraceArming arming;
    uint32_t control = 0;
    uint64_t cycle = 0;
    bool stopped = false;
};

struct DumpEntry {
    size_t dump = 0;  // index in TraceCheck::dumps
    uint64_t cycle = 0;
    bool armed = false;
    Arming arming;
    std::string verdict = "pending";
    std::vector<std::string> findings;
};

// capture write runs with the port picture they belong to
struct CaptureRun {
    Time time;
    int slot;
    size_t entry;  // index in the port's log, or SIZE_MAX
};

const char* command_name(unsigned command, unsigned a) {
    switch (command) {
    case SdramModel::activate: return "ACTIVE";
    case SdramModel::read: return "READ";
    case SdramModel::write: return "WRITE";
    case SdramModel::burst_stop: return "BURST TERMINATE";
    case SdramModel::precharge: return a & 0x400 ? "PRECHARGE ALL" : "PRECHARGE";
    case SdramModel::refresh: return "AUTO REFRESH";
    case SdramModel::mode: return "LOAD MODE";
    default: return "NOP";
    }
}

std::array<int8_t, 4> taps(uint32_t word) {
    return {int8_t(word & 0xFF), int8_t(word >> 8 & 0xFF), int8_t(word >> 16 & 0xFF), int8_t(word >> 24)};
}

class Server {
public:
    explicit Server(Bench& bench);
    ~Server();
    std::string command(const std::string& line, bool& quit);
    void finish();
    bool model_failed() const { return model_failed_; }

    uint64_t cycle() const { return cycle_; }

private:
    std::string run(uint64_t cycles, bool any);
    std::string video(const std::vector<std::string>& words);
    std::string fault(const std::vector<std::string>& words);
    std::string log(const std::string& directory);
    void advance();
    void deliver(uint8_t byte);
    bool swallow(const std::vector<uint8_t>& packet);
    void on_packet(const DevicePacket& packet);
    void answered(const Request& request, const Answer& answer);
    void take_model_errors();
    void take_checker_findings();
    void write_logs(bool final);
    void write_commands();
    void write_settings();
    void write_trace();
    std::string trace_json(const DumpEntry& entry);
    int capture_slot(int channel, const MatchedRecord& record) const;
    const paff::Record* model_record(int channel, size_t index);

    Bench& bench_;
    Run run_;
    std::unique_ptr<TraceCheck> trace_;
    Tap tap_;
    RequestParser requests_in_;
    std::map<uint8_t, Request> requests_;

    uint64_t cycle_ = 0;
    bool fifo_level_ = false;
    std::vector<uint8_t> output_;

    struct Port {
        bool given = false;
        bool started = false;
        uint64_t enable_at = 0;
        std::string directory;
    } ports_[3];

    std::set<uint64_t> drop_answers_;
    std::vector<uint16_t> drop_answers_to_;
    std::set<uint64_t> corrupt_records_;
    uint64_t stall_after_ = never;
    bool stalled_ = false;
    uint64_t answers_seen_ = 0;
    uint64_t records_seen_ = 0;
    uint64_t delivered_ = 0;

    paff::Settings shadow_[3];
    std::vector<paff::Settings> sets_[3];
    std::vector<paff::Settings> previous_sets_[3];
    unsigned pending_[3] = {};
    std::vector<SettingsRow> settings_rows_;
    bool settings_dirty_ = true;

    uint32_t trace_position_ = 0;
    uint32_t trace_match_ = 0;
    bool armed_ = false;
    Arming current_;
    std::vector<DumpEntry> dump_entries_;
    size_t matched_written_ = 0;
    size_t dumps_written_ = ~size_t(0);

    std::vector<CaptureRun> capture_runs_[3];
    Time last_capture_write_[3] = {};
    std::vector<paff::Record> model_[3];
    std::unique_ptr<paff::Lane> model_lane_[3];

    std::vector<CommandRow> commands_;
    size_t commands_written_ = 0;
    std::string log_directory_;
    FILE* command_file_ = nullptr;

    std::vector<std::string> model_errors_;
    bool model_failed_ = false;
    size_t model_messages_ = 0;
    std::vector<std::string> checker_findings_;
    size_t findings_written_ = ~size_t(0);
};

Server::Server(Bench& bench) : bench_(bench), run_(bench, 256, 64, 0) {
    bench.host.length_valid = nullptr;
    bench.host.allow_crc_failures = true;
    bench.host.allow_aborted = true;
    bench.host.allow_stale = true;
    trace_.reset(new TraceCheck(run_));
    trace_->also = [this](const DevicePacket& packet) { on_packet(packet); };
    for (int c = 0; c < 3; ++c) {
        bench.video[c].port_enabled = false;
        sets_[c].assign(1, paff::Settings{});
        model_lane_[c].reset(new paff::Lane(c, search_ranges()));
    }

    // the bridge hands every byte to the packet observer and to the faults
    bench.bridge.deliver = [this](uint8_t byte) { deliver(byte); };
    tap_.emit = [this](uint8_t byte) { output_.push_back(byte); };
    tap_.swallow = [this](const std::vector<uint8_t>& packet) { return swallow(packet); };
    tap_.record_flip = [this]() -> long { return corrupt_records_.count(++records_seen_) ? 0 : -1; };

    // The trace checker keeps its own slot watch on the same words.
    auto checker_words = bench.sdram.on_word;
    bench.sdram.on_word = [this, checker_words](bool write, uint32_t address, uint32_t value) {
        if (checker_words) checker_words(write, address, value);
        if (!write || address >= 3 * SLOTS * SLOT_BYTES) return;
        const int global = int(address / SLOT_BYTES), c = global / SLOTS, slot = global % SLOTS;
        std::vector<CaptureRun>& runs = capture_runs_[c];
        if (runs.empty() || runs.back().slot != slot || bench_.now > last_capture_write_[c] + 20 * us) {
            size_t entry = SIZE_MAX;
            const std::vector<PortPicture>& log = bench_.video[c].log;
            for (size_t k = log.size(); k-- > 0;)
                if (log[k].start <= bench_.now) {
                    entry = k;
                    break;
                }
            runs.push_back({bench_.now, slot, entry});
        }
        last_capture_write_[c] = bench_.now;
    };
    bench.sdram.on_command = [this](SdramModel::Command command, unsigned ba, unsigned a) {
        commands_.push_back({cycle_, uint8_t(command), uint16_t(ba), uint16_t(a)});
    };
}

Server::~Server() {
    bench_.sdram.on_command = nullptr;
    if (command_file_) fclose(command_file_);
}

void Server::deliver(uint8_t byte) {
    if (stalled_) return;
    tap_.push(byte);
    bench_.host.receive(byte);
    if (++delivered_ >= stall_after_) {
        stalled_ = true;
        tap_.flush();
        bench_.bridge.hold_txe = true;
        bench_.bridge.hold_rxf = true;
        bench_.bridge.host_reading = false;
    }
}

bool Server::swallow(const std::vector<uint8_t>& packet) {
    ++answers_seen_;
    bool drop = drop_answers_.erase(answers_seen_) > 0;
    const uint8_t sequence = packet[5];
    const uint16_t address = uint16_t(packet[7] | packet[8] << 8);
    const auto request = requests_.find(sequence);
    if (request != requests_.end() && request->second.type == 0x01 && request->second.address == address) {
        auto target = std::find(drop_answers_to_.begin(), drop_answers_to_.end(), address);
        if (target != drop_answers_to_.end()) {
            drop_answers_to_.erase(target);
            drop = true;
        }
    }
    if (drop) {
        fprintf(stderr, "serve: answer %llu (sequence %u, address %04x) swallowed at fifo cycle %llu\n",
                (unsigned long long)answers_seen_, sequence, address, (unsigned long long)cycle_);
    }
    return drop;
}

// packets as the device sent them, before any fault
void Server::on_packet(const DevicePacket& packet) {
    if (packet.type == 0x81 && !packet.aborted) {
        const auto& p = packet.payload;
        Answer answer;
        answer.sequence = p[0];
        answer.status = p[1];
        answer.address = uint16_t(p[2] | p[3] << 8);
        answer.data = uint32_t(p[4] | p[5] << 8 | p[6] << 16 | uint32_t(p[7]) << 24);
        const auto request = requests_.find(answer.sequence);
        if (request != requests_.end() && request->second.address == answer.address) {
            const Request taken = request->second;
            requests_.erase(request);
            answered(taken, answer);
        }
        return;
    }
    if (packet.type == 0x91 && !packet.aborted && dump_entries_.size() < trace_->dumps.size()) {
        DumpEntry entry;
        entry.dump = trace_->dumps.size() - 1;
        entry.cycle = cycle_;
        if (armed_ || (current_.stopped && current_.cycle)) {
            entry.armed = true;
            entry.arming = current_;
        }
        armed_ = false;
        current_ = Arming{};
        dump_entries_.push_back(entry);
    }
}

// what a write that the device carried out does to the testbench's view
void Server::answered(const Request& request, const Answer& answer) {
    if (request.type != 0x01 || answer.status != 0) return;
    const uint16_t address = request.address;
    const uint32_t data = request.data;
    Checker& checker = *run_.checker;

    if (address == RESET_COMMAND) {
        for (int n = 0; n < 3; ++n)
            if (data & (PIXEL0 << n)) {
                bench_.video[n].new_epoch(bench_.now);
                checker.new_epoch(n);
            }
        if (data & MEMORY) {
            checker.memory_or_core_reset(bench_.now);
            checker.rings_emptied();
            run_.may_lose_before(bench_.now);
            for (int n = 0; n < 3; ++n) checker.new_epoch(n);
        }
        if (data & CORE) {
            checker.memory_or_core_reset(bench_.now);
            checker.may_lose_completed(bench_.now);
            checker.settings_reset();
            for (int c = 0; c < 3; ++c) {
                bench_.video[c].port_enabled = false;
                checker.new_epoch(c);
                shadow_[c] = paff::Settings{};
                previous_sets_[c] = sets_[c];
                sets_[c].assign(1, paff::Settings{});
                pending_[c] = 0;
            }
            armed_ = false;
            current_ = Arming{};
            trace_position_ = trace_match_ = 0;
        }
        if (data & FIFO) checker.may_lose_completed(bench_.now);
        return;
    }

    if (address == TRACE_POSITION) trace_position_ = data;
    if (address == TRACE_MATCH) trace_match_ = data;
    if (address == TRACE_CONTROL) {
        if ((data & 1) && !armed_) {
            armed_ = true;
            current_ = Arming{};
            TraceArming& arming = current_.arming;
            const int lane = int(data >> 1 & 3);
            arming.lane = lane == 3 ? 2 : lane;
            arming.trigger = int(data >> 4 & 15);
            arming.position = arming.trigger == TRIGGER_AT_ONCE ? 0 : std::min(trace_position_ & 0x1FFF, TRACE_DEPTH - 1);
            arming.match = trace_match_ & 0xFFF;
            arming.time = bench_.now;
            if (arming.trigger == TRIGGER_AT_ONCE) arming.known_index = 0;
            current_.control = data;
            current_.cycle = cycle_;
        } else if (!(data & 1) && armed_) {
            // a stop after the store is full still gives the dump
            armed_ = false;
            current_.stopped = true;
        }
        return;
    }

    if (address < 0x0100 || address >= 0x0100 + 3 * 0x40) return;
    const int c = (address - 0x0100) / 0x40;
    switch ((address - 0x0100) % 0x40) {
    case PORT_CONTROL: bench_.video[c].port_enabled = data & 1; break;
    case H_TAPS: shadow_[c].h_taps = taps(data); break;
    case V_TAPS: shadow_[c].v_taps = taps(data); break;
    case LAMBDA: shadow_[c].lambda = uint8_t(data); break;
    case WEIGHTS:
        shadow_[c].w_frame = uint16_t(data);
        shadow_[c].w_field = uint16_t(data >> 16);
        break;
    case SETTINGS_COMMIT: {
        checker.commit(c, shadow_[c]);
        paff::Settings set = shadow_[c];
        set.set_number = uint16_t(sets_[c].size());
        sets_[c].push_back(set);
        pending_[c] = (pending_[c] + 1) & 0xFFFF;
        settings_rows_.push_back({cycle_, c, pending_[c]});
        settings_dirty_ = true;
        break;
    }
    default: break;
    }
}

// one fifo clock cycle, from rising edge to rising edge
void Server::advance() {
    for (;;) {
        bench_.step();
        const bool level = bench_.fifo.level;
        const bool rising = level && !fifo_level_;
        fifo_level_ = level;
        if (rising) break;
    }
    ++cycle_;
    for (int n = 0; n < 3; ++n) {
        Port& port = ports_[n];
        if (!port.given) continue;
        if (!port.started && cycle_ >= port.enable_at) {
            port.started = true;
            bench_.video[n].start();
        }

        // a later pass of a looping source gets copies under its own picture numbers
        const VideoSource& source = bench_.video[n];
        PictureStore& store = run_.stores[n];
        if (!source.log.empty())
            while (size_t(source.log.back().source) >= store.size())
                store.add(store.at(int(store.size()) % source.pictures));
    }
}

void Server::take_model_errors() {
    std::vector<std::string> messages;
    for (auto* list : {&bench_.sdram.errors, &bench_.bridge.errors}) {
        messages.insert(messages.end(), list->begin(), list->end());
        list->clear();
    }
    bench_.host.errors.clear();
    for (const std::string& message : messages) {
        if (model_messages_++ < 40) fprintf(stderr, "serve: model error: %s\n", message.c_str());
        model_errors_.push_back(message);
    }
    if (!messages.empty()) model_failed_ = true;
}

void Server::take_checker_findings() {
    for (const std::string& finding : bench_.failures) {
        if (checker_findings_.size() < 200) fprintf(stderr, "serve: record checker: %s\n", finding.c_str());
        checker_findings_.push_back(finding);
    }
    bench_.failures.clear();
}

std::string Server::run(uint64_t cycles, bool any) {
    const uint64_t target = cycle_ + cycles;
    while (cycle_ < target && !(any && !output_.empty())) {
        advance();
        if (!bench_.sdram.errors.empty() || !bench_.bridge.errors.empty()) break;
    }
    take_model_errors();
    take_checker_findings();
    write_logs(false);
    std::string reply = "bytes " + std::to_string(cycle_) + " " + (output_.empty() ? "-" : hex_text(output_));
    output_.clear();
    return reply;
}

std::string Server::video(const std::vector<std::string>& words) {
    uint64_t port = 0, start = 0, loop = 0, enable_at = 0;
    if (words.size() != 6 || !parse_number(words[1], port) || port > 2 || !parse_number(words[3], start) ||
        !parse_number(words[4], loop) || loop > 1 || !parse_number(words[5], enable_at))
        return "error video takes PORT DIR START LOOP ENABLE_AT";
    const int n = int(port);
    if (ports_[n].given) return "error port " + std::to_string(n) + " already has a source";

    std::string directory = words[2];
    while (directory.size() > 1 && directory.back() == '/') directory.pop_back();
    struct stat info;
    if (stat(directory.c_str(), &info) != 0 && !case_directory.empty() && directory[0] != '/' &&
        stat((case_directory + "/" + directory).c_str(), &info) == 0)
        directory = case_directory + "/" + directory;
    if (stat((directory + "/pictures.raw").c_str(), &info) != 0) return "error no pictures.raw in " + directory;

    // case facts: a sequence.txt in the folder, else the case file the generator read
    const std::string name = directory.substr(directory.find_last_of('/') + 1);
    const std::string parent = directory.find('/') == std::string::npos ? "." : directory.substr(0, directory.find_last_of('/'));
    std::string case_path;
    for (const std::string& candidate :
         {directory + "/sequence.txt", directory + "/" + name + ".case", parent + "/" + name + ".case",
          std::string(TB_ROOT) + "/tests/cases/" + name + ".case"})
        if (stat(candidate.c_str(), &info) == 0) {
            case_path = candidate;
            break;
        }
    if (case_path.empty()) return "error no case file for " + name;

    const GeneratedCase generated = read_generated_case(case_path);
    const paff::CaseFile& sequence = generated.sequence;
    if (start >= uint64_t(sequence.pictures))
        return "error start picture " + std::to_string(start) + " is past the " +
               std::to_string(sequence.pictures) + " pictures of " + name;
    for (int k = 0; k < sequence.pictures; ++k) run_.stores[n].add(paff::read_picture(directory, sequence, k));

    VideoSource& source = bench_.video[n];
    VideoFormat format;
    format.width = sequence.width;
    format.height = sequence.height;
    const int regions = sequence.width / 16 * (padded(sequence.height) / 16);
    const double lane = regions * REGION_CYCLES * 20e3 * 1.5;
    const double line = format.line_length() * 1e6 / 74.25;
    format.field_blank = std::max(6, int(std::ceil(lane / (2 * line))) - sequence.height / 2);
    source.format = format;
    source.pictures = sequence.pictures;
    source.first_picture = int(start);
    source.loop = loop;
    source.row = [this, n](int picture, int row) { return run_.stores[n].row(picture, row); };

    // source losses of the first pass, from the start picture on
    source.events.clear();
    for (size_t k = 0; k < sequence.events.size(); ++k) {
        const paff::SourceEvent& event = sequence.events[k];
        if (event.kind == paff::SourceEvent::loss && event.picture < int(start)) {
            if (k + 1 < sequence.events.size() && sequence.events[k + 1].kind != paff::SourceEvent::loss) ++k;
            continue;
        }
        source.events.push_back({SourceEvent::Kind(int(event.kind)), event.picture, event.field - 1, event.line,
                                 event.clock_stops});
    }

    ports_[n] = Port{true, false, enable_at, directory};
    if (cycle_ >= enable_at) {
        ports_[n].started = true;
        source.start();
    }
    fprintf(stderr, "serve: port %d plays %s (%dx%d, %d pictures, blanking %d lines a field) from picture %llu%s\n", n,
            directory.c_str(), sequence.width, sequence.height, sequence.pictures, format.field_blank,
            (unsigned long long)start, loop ? ", looping" : "");
    return "ok";
}

std::string Server::fault(const std::vector<std::string>& words) {
    uint64_t value = 0;
    if (words.size() != 3) return "error fault takes KIND ARGUMENT";
    const std::string& kind = words[1];
    if (kind == "drop-answer-to") {
        if (!parse_number(words[2], value, 16) || value > 0xFFFF) return "error drop-answer-to takes a hex address";
        drop_answers_to_.push_back(uint16_t(value));
        return "ok";
    }
    if (!parse_number(words[2], value)) return "error " + kind + " takes a decimal count";
    if (kind == "drop-answer" && value >= 1)
        drop_answers_.insert(value);
    else if (kind == "corrupt-record" && value >= 1)
        corrupt_records_.insert(value);
    else if (kind == "stall-after") {
        stall_after_ = value;
        if (delivered_ >= stall_after_ && !stalled_) {
            stalled_ = true;
            tap_.flush();
            bench_.bridge.hold_txe = true;
            bench_.bridge.hold_rxf = true;
            bench_.bridge.host_reading = false;
        }
    } else
        return "error unknown fault " + kind;
    return "ok";
}

std::string Server::log(const std::string& directory) {
    mkdir(directory.c_str(), 0777);
    struct stat info;
    if (stat(directory.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) return "error cannot make " + directory;
    if (command_file_) fclose(command_file_);
    log_directory_ = directory;
    command_file_ = fopen((directory + "/sdram_commands.csv").c_str(), "w");
    if (!command_file_) return "error cannot write " + directory + "/sdram_commands.csv";
    fprintf(command_file_, "fifo_cycle,command,mode\n");
    commands_written_ = 0;
    settings_dirty_ = true;
    dumps_written_ = ~size_t(0);
    findings_written_ = ~size_t(0);
    write_logs(false);
    return "ok";
}

void Server::write_commands() {
    if (!command_file_) return;
    for (; commands_written_ < commands_.size(); ++commands_written_) {
        const CommandRow& row = commands_[commands_written_];
        if (row.command == SdramModel::mode)
            fprintf(command_file_, "%llu,%s,0x%03x\n", (unsigned long long)row.cycle, command_name(row.command, row.a),
                    row.a);
        else
            fprintf(command_file_, "%llu,%s,\n", (unsigned long long)row.cycle, command_name(row.command, row.a));
    }
    fflush(command_file_);
    commands_.clear();
    commands_written_ = 0;
}

void Server::write_settings() {
    if (!settings_dirty_) return;
    const std::string path = log_directory_ + "/settings.csv";
    FILE* file = fopen((path + ".new").c_str(), "w");
    if (!file) return;
    fprintf(file, "fifo_cycle,channel,pending_set\n");
    for (const SettingsRow& row : settings_rows_)
        fprintf(file, "%llu,%d,%u\n", (unsigned long long)row.cycle, row.channel, row.pending);
    if (fclose(file) == 0) rename((path + ".new").c_str(), path.c_str());
    settings_dirty_ = false;
}

void Server::write_logs(bool final) {
    if (log_directory_.empty()) {
        // keep the commands until a log folder is named
        return;
    }
    write_commands();
    write_settings();
    size_t matched = 0;
    for (const auto& list : run_.checker->matched) matched += list.size();
    if (final || dumps_written_ != dump_entries_.size() || (matched != matched_written_ && !dump_entries_.empty())) {
        write_trace();
        dumps_written_ = dump_entries_.size();
        matched_written_ = matched;
    }
    if (final || findings_written_ != checker_findings_.size()) {
        FILE* file = fopen((log_directory_ + "/record_checker.txt").c_str(), "w");
        if (file) {
            for (const std::string& finding : checker_findings_) fprintf(file, "%s\n", finding.c_str());
            fclose(file);
        }
        findings_written_ = checker_findings_.size();
    }
}

// the model's record of the k-th analyzed picture of a channel, with the set the record names
const paff::Record* Server::model_record(int channel, size_t index) {
    const std::vector<MatchedRecord>& matched = run_.checker->matched[channel];
    const std::vector<DeviceRecord>& records = run_.checker->records[channel];
    while (model_[channel].size() <= index && model_[channel].size() < matched.size()) {
        const MatchedRecord& entry = matched[model_[channel].size()];
        paff::Lane& lane = *model_lane_[channel];
        if (!entry.reference_valid && lane.reference_valid()) lane.reset();
        paff::Settings settings;
        for (const DeviceRecord& record : records)
            if (record.time == entry.time && record.picture_count == entry.picture_count) {
                if (record.set_number < sets_[channel].size())
                    settings = sets_[channel][record.set_number];
                else if (record.set_number < previous_sets_[channel].size())
                    settings = previous_sets_[channel][record.set_number];
                break;
            }
        model_[channel].push_back(
            lane.analyze(run_.stores[channel].at(entry.source), settings, entry.picture_count, entry.missed));
    }
    return index < model_[channel].size() ? &model_[channel][index] : nullptr;
}

// the slot that the analyzed picture was captured into
int Server::capture_slot(int channel, const MatchedRecord& record) const {
    const std::vector<PortPicture>& log = bench_.video[channel].log;
    size_t entry = SIZE_MAX;
    for (size_t k = log.size(); k-- > 0;)
        if (log[k].matched && log[k].count == record.picture_count && log[k].source == record.source &&
            log[k].start < record.time) {
            entry = k;
            break;
        }
    if (entry == SIZE_MAX) return -1;
    int slot = -1;
    for (const CaptureRun& capture : capture_runs_[channel])
        if (capture.entry == entry) slot = capture.slot;
    return slot;
}

// What the trace checker's rules predict for one dump. Every sample after
// the first continues the cycle count. Each picture in the dump is the
// analyzed picture captured into its slot whose model record fits its region
// writes, and the model gives its slot, its reference flag at the start and
// the frame cost of every region before the index steps.
std::string Server::trace_json(const DumpEntry& entry) {
    const TraceDump& dump = trace_->dumps[entry.dump];
    const std::vector<TraceSample>& samples = dump.samples;
    const int lane = entry.armed ? entry.arming.arming.lane : dump.lane;
    std::ostringstream out;
    out << "  {\"dump\": " << entry.dump << ", \"fifo_cycle\": " << entry.cycle << ", \"lane\": " << lane;
    std::vector<std::string> differences;
    if (entry.armed) {
        const TraceArming& arming = entry.arming.arming;
        out << ", \"trigger\": " << arming.trigger << ", \"position\": " << arming.position
            << ", \"match\": " << arming.match << ", \"armed_at_fifo_cycle\": " << entry.arming.cycle;
        if (arming.known_index >= 0)
            out << ", \"trigger_index\": " << arming.known_index;
        else
            out << ", \"trigger_index\": null";
        out << ", \"trigger_index_at_most\": " << arming.position << ", \"sample_count\": "
            << (arming.known_index >= 0 ? unsigned(arming.known_index) : dump.trigger_index) + TRACE_DEPTH -
                   arming.position;
        if (dump.lane != arming.lane) differences.push_back(text("header names lane %d", dump.lane));
    } else {
        out << ", \"trigger\": null, \"position\": null, \"match\": null, \"armed_at_fifo_cycle\": null"
            << ", \"trigger_index\": null, \"trigger_index_at_most\": null, \"sample_count\": null";
        differences.push_back("no arming of the trace unit was seen before this dump");
    }
    out << ", \"device\": {\"lane\": " << dump.lane << ", \"trigger_index\": " << dump.trigger_index
        << ", \"sample_count\": " << dump.count << "}";

    // predicted fields per sample
    struct Prediction {
        long cycle = -1, region = -1, cost = -1, slot = -1, reference = -1, start = -1;
    };
    std::vector<Prediction> predicted(samples.size());
    for (size_t k = 1; k < samples.size(); ++k) predicted[k].cycle = long((samples[0].cycle() + k) & 127);

    std::vector<size_t> starts;
    for (size_t k = 0; k < samples.size(); ++k)
        if (samples[k].picture_start()) starts.push_back(k);
    if (starts.empty() || starts[0] != 0) starts.insert(starts.begin(), 0);

    const std::vector<MatchedRecord>& matched = run_.checker->matched[lane];
    std::vector<std::string> pictures;
    for (size_t segment = 0; segment < starts.size(); ++segment) {
        const size_t first = starts[segment];
        const size_t end = segment + 1 < starts.size() ? starts[segment + 1] : samples.size();
        const bool started = samples[first].picture_start();
        const unsigned slot = samples[first].slot();
        std::vector<size_t> steps;
        for (size_t k = first + 1; k < end; ++k)
            if (samples[k].region() != samples[k - 1].region()) steps.push_back(k);
        if (!started && steps.empty()) continue;

        long chosen = -1, fallback = -1;
        for (size_t k = 0; k < matched.size() && chosen < 0; ++k) {
            if (capture_slot(lane, matched[k]) != int(slot)) continue;
            const paff::Record* model = model_record(lane, k);
            if (!model) break;
            if (fallback < 0) fallback = long(k);
            bool fits = !started || samples[first].reference_valid() == model->reference_valid;
            for (size_t step : steps) {
                const unsigned region = samples[step - 1].region();
                fits = fits && region < model->regions.size() && samples[step - 1].cost() == model->regions[region].frame_cost;
            }
            if (fits) chosen = long(k);
        }
        if (chosen < 0) chosen = fallback;
        if (chosen < 0) {
            differences.push_back(text("picture in slot %u from sample %zu: no analyzed picture of channel %d was "
                                       "captured into that slot", slot, first, lane));
            continue;
        }
        const paff::Record& model = *model_record(lane, size_t(chosen));
        const int expected_slot = capture_slot(lane, matched[size_t(chosen)]);
        for (size_t k = first; k < end; ++k) predicted[k].slot = expected_slot;
        if (started) {
            predicted[first].start = 1;
            predicted[first].region = 0;
            predicted[first].reference = model.reference_valid;
        }
        for (size_t step : steps) {
            const unsigned region = samples[step - 1].region();
            if (region < model.regions.size()) {
                predicted[step - 1].cost = model.regions[region].frame_cost;
                predicted[step].region = region + 1 == model.regions.size() ? 0 : long(region) + 1;
            }
        }
        const int source = matched[size_t(chosen)].source;
        pictures.push_back(text("{\"first_sample\": %zu, \"started\": %s, \"slot\": %d, \"sequence_picture\": %d, "
                                "\"pass\": %d, \"picture_count\": %u, \"regions_written\": %zu}",
                                first, started ? "true" : "false", expected_slot,
                                source % std::max(1, bench_.video[lane].pictures),
                                source / std::max(1, bench_.video[lane].pictures),
                                matched[size_t(chosen)].picture_count, steps.size()));
    }

    out << ",\n   \"pictures\": [";
    for (size_t k = 0; k < pictures.size(); ++k) out << (k ? ", " : "") << pictures[k];
    out << "],\n   \"samples\": [";
    bool comma = false;
    for (size_t k = 0; k < samples.size(); ++k) {
        const Prediction& p = predicted[k];
        const TraceSample& sample = samples[k];
        std::string fields;
        auto field = [&](const char* name, long value, long device) {
            if (value < 0) return;
            fields += text(", \"%s\": %ld", name, value);
            if (value != device && differences.size() < 20)
                differences.push_back(text("sample %zu %s: device %ld, predicted %ld", k, name, device, value));
        };
        field("cycle_count", p.cycle, sample.cycle());
        field("picture_start", p.start, sample.picture_start());
        field("region_index", p.region, sample.region());
        field("block_cost", p.cost, sample.cost());
        field("slot", p.slot, sample.slot());
        field("reference_valid", p.reference, sample.reference_valid());
        if (fields.empty()) continue;
        out << (comma ? ",\n    " : "\n    ") << "{\"index\": " << k << fields << "}";
        comma = true;
    }
    out << "],\n   \"differences\": [";
    for (size_t k = 0; k < differences.size(); ++k) out << (k ? ", " : "") << quoted(differences[k]);
    out << "],\n   \"verdict\": \"" << entry.verdict << "\", \"findings\": [";
    for (size_t k = 0; k < entry.findings.size(); ++k) out << (k ? ", " : "") << quoted(entry.findings[k]);
    out << "]}";
    return out.str();
}

void Server::write_trace() {
    const std::string path = log_directory_ + "/trace_expected.json";
    FILE* file = fopen((path + ".new").c_str(), "w");
    if (!file) return;
    fprintf(file, "[");
    for (size_t k = 0; k < dump_entries_.size(); ++k)
        fprintf(file, "%s\n%s", k ? "," : "", trace_json(dump_entries_[k]).c_str());
    fprintf(file, "%s]\n", dump_entries_.empty() ? "" : "\n");
    if (fclose(file) == 0) rename((path + ".new").c_str(), path.c_str());
}

// The trace checker's verdict on every dump that has its arming, at the end
// of the session, when the records of the pictures in the dumps are in.
void Server::finish() {
    take_checker_findings();
    std::vector<TraceDump> dumps;
    std::vector<TraceArming> armings;
    std::vector<size_t> owners;
    for (size_t k = 0; k < dump_entries_.size(); ++k) {
        DumpEntry& entry = dump_entries_[k];
        if (!entry.armed) {
            entry.verdict = "failed";
            entry.findings.push_back("no arming of the trace unit was seen before this dump");
            continue;
        }
        dumps.push_back(trace_->dumps[entry.dump]);
        armings.push_back(entry.arming.arming);
        owners.push_back(k);
    }
    if (!dumps.empty()) {
        const std::vector<TraceDump> all = trace_->dumps;
        trace_->dumps = dumps;
        trace_->expected = armings;
        trace_->verify();
        trace_->dumps = all;
        for (const std::string& failure : bench_.failures) {
            size_t number = 0;
            const size_t at = failure.find("trace dump ");
            if (at == std::string::npos || sscanf(failure.c_str() + at, "trace dump %zu", &number) != 1 ||
                number >= owners.size()) {
                checker_findings_.push_back(failure);
                continue;
            }
            dump_entries_[owners[number]].findings.push_back(failure.substr(failure.find(':', at) + 2));
        }
        bench_.failures.clear();
        for (size_t owner : owners)
            dump_entries_[owner].verdict = dump_entries_[owner].findings.empty() ? "passed" : "failed";
    }
    take_model_errors();
    write_logs(true);
    if (command_file_) {
        fclose(command_file_);
        command_file_ = nullptr;
    }
}

std::string Server::command(const std::string& line, bool& quit) {
    std::istringstream stream(line);
    std::vector<std::string> words;
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.empty()) return "error empty line";

    // a model error found since the last reply takes the place of this reply
    if (!model_errors_.empty()) {
        std::string message;
        for (size_t k = 0; k < model_errors_.size() && k < 4; ++k) message += (k ? "; " : "") + model_errors_[k];
        if (model_errors_.size() > 4) message += text("; and %zu more", model_errors_.size() - 4);
        model_errors_.clear();
        quit = words[0] == "quit";
        return "error model: " + message;
    }

    const std::string& verb = words[0];
    try {
        if (verb == "send") {
            std::vector<uint8_t> bytes;
            if (words.size() != 2 || !parse_hex(words[1], bytes)) return "error send takes one hex field";
            for (const Request& request : requests_in_.push(bytes)) requests_[request.sequence] = request;
            bench_.bridge.to_device.insert(bench_.bridge.to_device.end(), bytes.begin(), bytes.end());
            return "ok";
        }
        if (verb == "run") {
            uint64_t cycles = 0;
            if (words.size() < 2 || words.size() > 3 || !parse_number(words[1], cycles) ||
                (words.size() == 3 && words[2] != "any"))
                return "error run takes CYCLES [any]";
            return run(cycles, words.size() == 3);
        }
        if (verb == "cycle" && words.size() == 1) return "cycle " + std::to_string(cycle_);
        if (verb == "video") return video(words);
        if (verb == "fault") return fault(words);
        if (verb == "log" && words.size() == 2) return log(words[1]);
        if (verb == "quit" && words.size() == 1) {
            quit = true;
            return "ok";
        }
    } catch (const std::exception& problem) {
        return std::string("error ") + problem.what();
    }
    return "error not understood: " + verb;
}

bool write_line(int socket, const std::string& line) {
    const std::string text_line = line + "\n";
    size_t sent = 0;
    while (sent < text_line.size()) {
        const ssize_t count = write(socket, text_line.data() + sent, text_line.size() - sent);
        if (count < 0 && errno == EINTR) continue;
        if (count <= 0) return false;
        sent += size_t(count);
    }
    return true;
}

}  // namespace

int serve(const std::string& path, const std::vector<std::string>& arguments) {
    // stdout carries the checkers' notes, and the host program reads only the socket
    dup2(2, 1);
    signal(SIGPIPE, SIG_IGN);

    sockaddr_un address{};
    address.sun_family = AF_UNIX;
    if (path.size() >= sizeof address.sun_path) {
        fprintf(stderr, "serve: socket path longer than %zu bytes: %s\n", sizeof address.sun_path - 1, path.c_str());
        return 3;
    }
    strcpy(address.sun_path, path.c_str());

    Bench bench(arguments);
    for (const std::string& argument : arguments)
        if (argument == "+plant_power_up") bench.sdram.timing.power_up = 1e12;
    Server server(bench);

    const int listener = socket(AF_UNIX, SOCK_STREAM, 0);
    if (listener < 0 || bind(listener, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 ||
        listen(listener, 1) != 0) {
        fprintf(stderr, "serve: cannot listen on %s: %s\n", path.c_str(), strerror(errno));
        return 3;
    }
    const int connection = accept(listener, nullptr, nullptr);
    close(listener);
    unlink(path.c_str());
    if (connection < 0) {
        fprintf(stderr, "serve: accept on %s failed: %s\n", path.c_str(), strerror(errno));
        return 3;
    }

    const auto started = std::chrono::steady_clock::now();
    std::string buffer;
    bool quit = false;
    char chunk[65536];
    while (!quit) {
        const size_t newline = buffer.find('\n');
        if (newline == std::string::npos) {
            const ssize_t count = read(connection, chunk, sizeof chunk);
            if (count < 0 && errno == EINTR) continue;
            if (count <= 0) break;
            buffer.append(chunk, size_t(count));
            continue;
        }
        std::string line = buffer.substr(0, newline);
        buffer.erase(0, newline + 1);
        if (!line.empty() && line.back() == '\r') line.pop_back();
        const std::string reply = server.command(line, quit);
        if (quit) server.finish();
        if (!write_line(connection, reply)) break;
    }
    if (!quit) server.finish();
    close(connection);

    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    fprintf(stderr, "serve: %llu fifo cycles (%.3f ms simulated) in %.1f s, %.0f fifo cycles a second%s\n",
            (unsigned long long)server.cycle(), double(bench.now) * 1e-9, seconds,
            seconds > 0 ? double(server.cycle()) / seconds : 0.0,
            server.model_failed() ? ", model errors seen" : "");
    return server.model_failed() ? 1 : 0;
}
