BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
ARFLAGS = rcs

LIBRARY_SOURCES = decimate.cpp record.cpp
LIBRARY_OBJECTS = $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
LIBRARY = $(BUILD)/libpaffmodel.a

.PHONY: all clean

all: $(LIBRARY)

$(BUILD)/%.o: %.cpp paff_model.h
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

clean:
	rm -rf $(BUILD)
