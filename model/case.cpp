// Case file reader
#include <fstream>
#include <sstream>

#include "lvmodel.h"

namespace lv {

namespace {

struct Syntax {
  const char* name;
  Command::Kind kind;
  int minimum;  // value count, -1 for any
  int maximum;
};

const Syntax kSyntax[] = {
    {"idle", Command::kIdle, 1, 1},
    {"active", Command::kActive, 0, kChannels},
    {"event_threshold", Command::kEventThreshold, 1, 1},
    {"read_timeout", Command::kReadTimeout, 1, 1},
    {"control", Command::kControl, 3, 3},
    {"settings", Command::kSettings, 4, 4},
    {"levels", Command::kLevelsLine, 2 + kLevels, 2 + kLevels},
    {"thresholds", Command::kThresholds, 5, 5},
    {"mask", Command::kMask, 2, 2},
    {"commit", Command::kCommit, 1, 1},
    {"trace", Command::kTrace, 1, 1},
    {"latency", Command::kLatency, 1, 1},
    {"fifo_depth", Command::kFifoDepth, 1, 1},
    {"row", Command::kRow, 0, kChannels},
    {"drop", Command::kDrop, 0, kChannels},
    {"expect", Command::kExpect, 9, 9},
    {"expect_width", Command::kExpectWidth, 10, 10},
};

[[noreturn]] void fail(const std::string& path, int line, const std::string& message) {
  throw ModelError(path + ":" + std::to_string(line) + ": " + message);
}

int parse_number(const std::string& path, int line, const std::string& token) {
  size_t used = 0;
  long value = 0;
  try {
    value = std::stol(token, &used, 0);
  } catch (const std::exception&) {
    fail(path, line, "bad number '" + token + "'");
  }
  if (used != token.size() || value < 0 || value > 0xffffff) fail(path, line, "bad number '" + token + "'");
  return static_cast<int>(value);
}

void check_range(const std::string& path, int line, int value, int limit, const char* what) {
  if (value < 0 || value > limit) fail(path, line, std::string(what) + " out of range");
}

}  // namespace

Case read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw ModelError("cannot open " + path);
  Case result;
  result.name = path.substr(path.find_last_of('/') + 1);
  if (result.name.size() > 4 && result.name.substr(result.name.size() - 4) == ".lvc")
    result.name.resize(result.name.size() - 4);

  size_t active = 0;
  std::string text;
  int line = 0;
  while (std::getline(file, text)) {
    ++line;
    size_t hash = text.find('#');
    std::string body = hash == std::string::npos ? text : text.substr(0, hash);
    std::istringstream stream(body);
    std::string word;
    if (!(stream >> word)) continue;

    const Syntax* syntax = nullptr;
    for (const Syntax& candidate : kSyntax)
      if (word == candidate.name) syntax = &candidate;
    if (!syntax) fail(path, line, "unknown directive '" + word + "'");

    bool samples = syntax->kind == Command::kRow || syntax->kind == Command::kDrop;
    Command command{syntax->kind, line, {}, samples ? std::string() : body};
    std::string token;
    while (stream >> token) {
      if (syntax->kind == Command::kLevelsLine && command.values.size() >= 2) {
        // level:weight pairs
        size_t colon = token.find(':');
        if (colon == std::string::npos) fail(path, line, "level without weight '" + token + "'");
        int level = parse_number(path, line, token.substr(0, colon));
        int weight = parse_number(path, line, token.substr(colon + 1));
        check_range(path, line, level, 255, "level");
        check_range(path, line, weight, 3, "weight");
        command.values.push_back(level | weight << 8);
      } else if ((syntax->kind == Command::kExpect || syntax->kind == Command::kExpectWidth) && token == "*") {
        command.values.push_back(-1);
      } else {
        command.values.push_back(parse_number(path, line, token));
      }
    }
    int count = static_cast<int>(command.values.size());
    if (count < syntax->minimum || count > syntax->maximum)
      fail(path, line, "'" + word + "' takes " + std::to_string(syntax->minimum) + " to " +
                           std::to_string(syntax->maximum) + " values, got " + std::to_string(count));

    // check fields
    const std::vector<int>& v = command.values;
    switch (syntax->kind) {
      case Command::kIdle:
      case Command::kEventThreshold:
        check_range(path, line, v[0], 0xffff, "value");
        break;
      case Command::kActive:
        for (int channel : v) check_range(path, line, channel, kChannels - 1, "channel");
        active = v.size();
        break;
      case Command::kControl:
        check_range(path, line, v[0], kChannels - 1, "channel");
        check_range(path, line, v[1], 1, "enable");
        check_range(path, line, v[2], 1, "match action");
        break;
      case Command::kSettings:
        check_range(path, line, v[0], kChannels - 1, "channel");
        for (int k = 1; k < 4; ++k) check_range(path, line, v[k], 0xffff, "setting");
        break;
      case Command::kLevelsLine:
        check_range(path, line, v[0], kBanks - 1, "bank");
        check_range(path, line, v[1], kTargets - 1, "target");
        break;
      case Command::kThresholds:
        check_range(path, line, v[0], kBanks - 1, "bank");
        if (v[1] < 1 || v[2] > kMaxEvents || v[1] > v[2]) fail(path, line, "count range out of 1 to 512");
        check_range(path, line, v[3], kInf, "pass");
        check_range(path, line, v[4], kInf, "bound");
        break;
      case Command::kMask:
        check_range(path, line, v[0], kBanks - 1, "bank");
        check_range(path, line, v[1], 0xffff, "mask");
        break;
      case Command::kCommit:
        check_range(path, line, v[0], kBanks - 1, "bank");
        break;
      case Command::kTrace:
        check_range(path, line, v[0], kChannels - 1, "channel");
        break;
      case Command::kFifoDepth:
        if (v[0] < 1) fail(path, line, "fifo_depth below 1");
        break;
      case Command::kRow:
      case Command::kDrop:
        if (v.size() != active) fail(path, line, "row of " + std::to_string(v.size()) + " samples for " +
                                                   std::to_string(active) + " active channels");
        for (int sample : v) check_range(path, line, sample, 0xffff, "sample");
        break;
      default:
        break;
    }
    result.commands.push_back(std::move(command));
  }
  if (result.commands.empty()) throw ModelError(path + ": no directives");
  return result;
}

}  // namespace lv
