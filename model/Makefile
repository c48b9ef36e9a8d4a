BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
ARFLAGS = rcs

HEADERS = paff_model.h sequence.h
LIBRARY_SOURCES = decimate.cpp search.cpp lane.cpp record.cpp sequence.cpp
LIBRARY_OBJECTS = $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
LIBRARY = $(BUILD)/libpaffmodel.a
TOOL = $(BUILD)/paff_model

.PHONY: all clean

all: $(LIBRARY) $(TOOL)

$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

$(TOOL): $(BUILD)/main.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

clean:
	rm -rf $(BUILD)

TEST_DIRECTORY = ../tests/model
TEST_SOURCES = $(wildcard $(TEST_DIRECTORY)/*.cpp)
TEST_PROGRAM = $(BUILD)/test_model

.PHONY: test

test: $(TEST_PROGRAM) $(TOOL)
	python3 ../tools/seqgen_test.py
	python3 $(TEST_DIRECTORY)/tool_test.py $(abspath $(TOOL))
	$(TEST_PROGRAM)

$(TEST_PROGRAM): $(TEST_SOURCES) $(wildcard $(TEST_DIRECTORY)/*.h) $(LIBRARY)
	$(CXX) $(CXXFLAGS) -I. $(TEST_SOURCES) $(LIBRARY) -o $@
