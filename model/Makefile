# Read filter model

ROOT  := $(abspath $(CURDIR)/..)
BUILD_DIR ?= $(ROOT)/build
BUILD     := $(BUILD_DIR)/model
CASES := $(sort $(wildcard $(ROOT)/tests/cases/*.lvc))

CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror

LIBRARY_SOURCES := band.cpp case.cpp filter.cpp
HEADERS         := lvmodel.h

.PHONY: all check broken-check clean

all: $(BUILD)/lvmodel

# library and front end
$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/liblvmodel.a: $(addprefix $(BUILD)/,$(LIBRARY_SOURCES:.cpp=.o))
	ar rcs $@ $^

$(BUILD)/lvmodel: $(BUILD)/main.o $(BUILD)/liblvmodel.a
	$(CXX) $(CXXFLAGS) $^ -o $@

# build with ties given to the reference side at job size 7
$(BUILD)/broken/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -DLV_BREAK_TIES -c $< -o $@

$(BUILD)/broken/lvmodel: $(addprefix $(BUILD)/broken/,main.o $(LIBRARY_SOURCES:.cpp=.o))
	$(CXX) $(CXXFLAGS) $^ -o $@

# self-check of every case at both band widths
check: $(BUILD)/lvmodel
	$(BUILD)/lvmodel selfcheck --band-width 64 --band-width 70 $(CASES)

# the self-check must fail on the broken build
broken-check: $(BUILD)/broken/lvmodel
	@if $(BUILD)/broken/lvmodel selfcheck --band-width 64 --band-width 70 $(CASES); then \
	  echo "broken build passed the self-check"; exit 1; \
	else \
	  echo "broken build failed the self-check as it must"; \
	fi

clean:
	rm -rf $(BUILD)
