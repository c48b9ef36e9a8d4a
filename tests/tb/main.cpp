#include "bench.h"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>

std::string case_directory;
void add_generated_cases(const std::string& directory);
int serve(const std::string& path, const std::vector<std::string>& arguments);

// every device packet with its arrival time in ps, for comparing runs
static bool write_packets(const std::string& path, const std::vector<DevicePacket>& packets) {
    FILE* file = fopen(path.c_str(), "w");
    if (!file) return false;
    for (const DevicePacket& packet : packets) {
        fprintf(file, "%llu %02x %d ", (unsigned long long)packet.time, packet.type, int(packet.aborted));
        for (uint8_t byte : packet.payload) fprintf(file, "%02x", byte);
        fprintf(file, "\n");
    }
    return fclose(file) == 0;
}

int main(int argc, char** argv) {
    std::string name, packet_file, socket_path;
    std::vector<std::string> extra;
    bool list = false;
    for (int index = 1; index < argc; ++index) {
        if (!strcmp(argv[index], "--list"))
            list = true;
        else if (!strcmp(argv[index], "--case") && index + 1 < argc)
            name = argv[++index];
        else if (!strcmp(argv[index], "--cases") && index + 1 < argc)
            case_directory = argv[++index];
        else if (!strcmp(argv[index], "--packets") && index + 1 < argc)
            packet_file = argv[++index];
        else if (!strcmp(argv[index], "--serve") && index + 1 < argc)
            socket_path = argv[++index];
        else
            extra.push_back(argv[index]);
    }
    if (!socket_path.empty()) return serve(socket_path, extra);
    if (!case_directory.empty()) add_generated_cases(case_directory);
    if (list) {
        for (const Case& entry : case_list()) printf("%s\n", entry.name.c_str());
        return 0;
    }

    const Case* selected = nullptr;
    for (const Case& entry : case_list())
        if (entry.name == name) selected = &entry;
    if (!selected) {
        printf("case %s: failed: no such case in this build\n", name.c_str());
        return 1;
    }

    const auto started = std::chrono::steady_clock::now();
    std::vector<std::string> arguments = selected->plusargs;
    arguments.insert(arguments.end(), extra.begin(), extra.end());
    std::vector<std::string> failures;
    double simulated = 0;
    uint64_t steps = 0;
    {
        Bench bench(arguments);
        try {
            selected->run(bench);
        } catch (const std::exception& problem) {
            bench.fail(std::string("exception: ") + problem.what());
        }
        bench.collect_model_errors();
        if (!packet_file.empty() && !write_packets(packet_file, bench.packets))
            bench.failures.push_back("cannot write " + packet_file);
        failures = bench.failures;
        simulated = double(bench.now) * 1e-6;
        steps = bench.steps;
    }
    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

    for (const std::string& failure : failures) printf("  %s\n", failure.c_str());
    printf("case %s: %s (%.0f us simulated, %llu steps, %.1f s)\n", name.c_str(),
           failures.empty() ? "passed" : "failed", simulated, (unsigned long long)steps, seconds);
    return failures.empty() ? 0 : 1;
}
