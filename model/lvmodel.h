// Read filter model
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace lv {

// sizes
constexpr int kChannels = 2048;
constexpr int kTargets = 16;
constexpr int kLevels = 384;
constexpr int kMaxEvents = 512;
constexpr int kChunk = 64;
constexpr int kInf = 4095;
constexpr int kBanks = 2;
constexpr int kTraceEntries = 16384;
constexpr int kMinEvent = 5;
constexpr int kMaxEvent = 255;

enum Decision { kUndecided = 0, kKeep = 1, kEject = 2 };
enum Reason { kPass = 0, kStop = 1, kLimit = 2, kEnd = 3, kTimeout = 4, kOverrun = 5, kDisabled = 6 };
enum Status { kLive = 0, kPassed = 1, kStopped = 2 };

struct ModelError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

int history(int band_width);
int state_beats(int band_width);

// segmenter and normalizer arithmetic
uint32_t reciprocal(int n);
int event_mean(uint32_t sum, int n);
int normalize(int mean, int offset, int scale);

struct Target {
  std::array<uint8_t, kLevels> level{};
  std::array<uint8_t, kLevels> weight{};
};

struct Threshold {
  uint16_t pass = 0;
  uint16_t bound = 0;
};

using Thresholds = std::array<Threshold, kMaxEvents>;  // entry n at index n - 1

struct Bank {
  std::array<Target, kTargets> targets;
  Thresholds thresholds;
  uint16_t mask = 0;
};

// Events that one job may read, e[first] to e[end - 1].
struct EventWindow {
  int first = 0;
  int end = 0;
  const uint8_t* data = nullptr;  // data[0] is e[first]
  int at(int index) const;
};

// 128-bit beat, word 0 holds bits 63:0
using Beat = std::array<uint64_t, 2>;

struct BandState {
  int a = 0;  // origin of band s - 1
  int b = 0;
  bool ref_move = false;  // m[s - 1]
  int status = kLive;
  int count = 0;
  int cost = kInf;
  std::vector<uint16_t> last;    // band s - 1
  std::vector<uint16_t> before;  // band s - 2

  void start(int band_width);
  int next_step() const { return a + b + 3; }
  std::vector<Beat> pack(int band_width) const;
  static BandState unpack(const std::vector<Beat>& beats, int band_width);
};

struct JobResult {
  int status = kLive;
  int count = 0;
  int cost = kInf;
  int first_step = 0;
  std::vector<uint64_t> steps;  // trace entries, one per step
};

JobResult run_job(BandState& band, int band_width, const EventWindow& events, const Target& target,
                  const Thresholds& thresholds, int horizon, bool ties_to_reference);

// case file
struct Command {
  enum Kind {
    kIdle, kActive, kEventThreshold, kReadTimeout, kControl, kSettings, kLevelsLine,
    kThresholds, kMask, kCommit, kTrace, kLatency, kFifoDepth, kRow, kDrop, kExpect, kExpectWidth
  };
  Kind kind;
  int line = 0;
  std::vector<int> values;  // -1 in an expect is a wildcard
  std::string text;
};

struct Case {
  std::string name;
  std::vector<Command> commands;
};

Case read_case(const std::string& path);

struct Options {
  int band_width = 70;
  int job_size = 64;
  bool reverse = false;  // targets issued from the highest index down
  int latency = -1;      // rows, -1 takes the case's value
};

struct Record {
  int channel = 0;
  int read = 0;
  int decision = kUndecided;
  int reason = kEnd;
  int candidate = 0;
  int valid = 0;
  int cost = kInf;
  int count = 0;
  int bank = 0;
  std::string text() const;
};

// one job as the lane sees it
struct JobVector {
  int index = 0;
  int channel = 0;
  int read = 0;
  int target = 0;
  int bank = 0;
  int chunk = 0;
  int horizon = 0;
  bool first = false;
  bool traced = false;
  const Target* levels = nullptr;
  const Thresholds* thresholds = nullptr;
  std::vector<Beat> state_in;
  int buffer_first = 0;
  std::vector<uint8_t> buffer;  // HISTORY + 64 events, zero before event 0
  JobResult result;
  std::vector<Beat> state_out;
};

using JobObserver = std::function<void(const JobVector&)>;

struct RunResult {
  std::vector<std::string> lines;
  std::vector<std::string> events;  // every event queued to a read, as "event CHANNEL READ ENTRY K LEVEL"
  int reads = 0;
  int jobs = 0;
  int chunks = 0;
  int trace_entries = 0;
};

RunResult run_case(const Case& input, const Options& options, const JobObserver& observer = nullptr);

}  // namespace lv
