#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

struct TestCase {
    const char* name;
    std::function<void()> run;
};

std::vector<TestCase>& test_cases();
extern int check_failures;

struct Registration {
    Registration(const char* name, std::function<void()> run) { test_cases().push_back({name, run}); }
};

#define TEST(name)                                        \
    static void name();                                   \
    static Registration registration_##name(#name, name); \
    static void name()

#define CHECK(condition)                                                                 \
    do {                                                                                 \
        if (!(condition)) {                                                              \
            std::printf("  %s:%d: CHECK(%s) failed\n", __FILE__, __LINE__, #condition); \
            ++check_failures;                                                            \
        }                                                                                \
    } while (0)

#define CHECK_EQ(actual, expected)                                                                   \
    do {                                                                                             \
        long long actual_value = (long long)(actual);                                                \
        long long expected_value = (long long)(expected);                                            \
        if (actual_value != expected_value) {                                                        \
            std::printf("  %s:%d: %s is %lld, expected %lld\n", __FILE__, __LINE__, #actual,         \
                        actual_value, expected_value);                                               \
            ++check_failures;                                                                        \
        }                                                                                            \
    } while (0)

#define CHECK_THROWS(statement)                                                                  \
    do {                                                                                         \
        bool thrown = false;                                                                     \
        try {                                                                                    \
            statement;                                                                           \
        } catch (const std::exception&) {                                                        \
            thrown = true;                                                                       \
        }                                                                                        \
        if (!thrown) {                                                                           \
            std::printf("  %s:%d: %s did not throw\n", __FILE__, __LINE__, #statement);          \
            ++check_failures;                                                                    \
        }                                                                                        \
    } while (0)
