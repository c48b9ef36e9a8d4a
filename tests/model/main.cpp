#include "check.h"

#include <exception>

int check_failures = 0;

std::vector<TestCase>& test_cases() {
    static std::vector<TestCase> cases;
    return cases;
}

int main() {
    int passed = 0;
    int failed = 0;
    for (const TestCase& test : test_cases()) {
        const int before = check_failures;
        try {
            test.run();
        } catch (const std::exception& error) {
            std::printf("  exception: %s\n", error.what());
            ++check_failures;
        }
        const bool ok = check_failures == before;
        std::printf("%s %s\n", ok ? "pass" : "FAIL", test.name);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
