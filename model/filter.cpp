// Segmenter, event queue, scheduler and read decision
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <optional>

#include "lvmodel.h"

namespace lv {

std::string Record::text() const {
  char line[96];
  std::snprintf(line, sizeof line, "read %d %d %d %d %d %d %d %d %d", channel, read, decision, reason, candidate,
                valid, cost, count, bank);
  return line;
}

namespace {

enum Phase { kUnknown, kOpen, kRead };
enum EntryState { kFree, kOpenEntry, kEnded, kAborted, kDecided };

struct Outcome {
  int status = kLive;
  int count = 0;
  int cost = kInf;
};

struct Entry {
  int state = kFree;
  int read = 0;
  int bank = 0;
  uint16_t mask = 0;
  int events = 0;
  int horizon = 0;
  int pending = 0;
  bool timeout = false;
  bool traced = false;
  std::array<uint8_t, kMaxEvents> ring{};
  std::array<Outcome, kTargets> outcome{};
};

struct Channel {
  bool enabled = false;
  int action = 0;
  int open_level = 0xffff;
  int offset = 0;
  int scale = 0x1000;
  int phase = kUnknown;
  int n = 0;
  uint32_t sum = 0;
  uint32_t samples = 0;
  int read = 0;
  int entry = -1;  // entry of the read in progress
  std::array<Entry, 2> entries{};
};

struct Chunk {
  int channel;
  int entry;
  int read;
  int index;
  long row;
};

int aligned_horizon(int events) { return std::min(events, kMaxEvents) / kChunk * kChunk; }

class Filter {
 public:
  Filter(const Options& options, const JobObserver& observer) : options_(options), observer_(observer) {
    if (options.band_width < 4 || options.band_width > 128 || options.band_width % 2)
      throw ModelError("band width " + std::to_string(options.band_width) + " not supported");
    if (options.job_size < 1) throw ModelError("job size below 1");
    channels_.resize(kChannels);
    latency_ = std::max(options.latency, 0);
  }

  RunResult run(const Case& input);

 private:
  void host(const Command& command);
  void control(int channel, bool enable, int action);
  bool bank_bound(int bank) const;
  void refuse(const Command& command) { result_.lines.push_back("refused " + std::to_string(command.line) + " " + command.text); }

  void row(const std::vector<int>& samples, bool dropped);
  void sample(int channel, int x);
  void start_read(int channel, int x);
  void end_read(int channel, bool timeout);
  void emit(int channel);

  void serve(const Chunk& chunk);
  void align(int channel, Entry& entry, int chunk);
  bool evaluate(int channel, const Entry& entry, bool last_piece, Record& record) const;
  bool apply_rules(int channel, Entry& entry, bool last_piece);
  void decide_at_end(int channel, Entry& entry);
  void issue(int channel, Entry* entry, Record record);
  void abort(int channel, Entry& entry, int reason);
  void release(Entry& entry);
  void check_expects();

  const Options& options_;
  const JobObserver& observer_;
  RunResult result_;
  std::vector<Record> records_;
  struct Expect {
    int line;
    std::vector<int> fields;
    std::string text;
  };
  std::vector<Expect> expects_;

  std::vector<Channel> channels_;
  std::array<Bank, kBanks> banks_{};
  int active_bank_ = 0;
  int event_threshold_ = 0x100;
  uint32_t read_timeout_ = 0;
  int idle_ = 0;
  std::vector<int> active_;

  std::deque<Chunk> fifo_;
  size_t fifo_depth_ = 1024;
  int latency_ = 0;
  long row_ = -1;
  std::map<int, std::vector<Beat>> slots_;

  bool trace_armed_ = false;
  int trace_channel_ = 0;
  bool capturing_ = false;
  bool arm_waiting_ = false;
  int arm_channel_ = 0;
  std::map<int, uint64_t> trace_;

  long reads_started_ = 0;
  long issued_ = 0;
};

RunResult Filter::run(const Case& input) {
  for (const Command& command : input.commands) {
    try {
      host(command);
    } catch (const ModelError& error) {
      throw ModelError(input.name + ":" + std::to_string(command.line) + ": " + error.what());
    }
  }

  // drain the queue
  try {
    while (!fifo_.empty()) {
      Chunk chunk = fifo_.front();
      fifo_.pop_front();
      serve(chunk);
    }
  } catch (const ModelError& error) {
    throw ModelError(input.name + ": end: " + error.what());
  }

  // check one record per read
  long open = 0;
  for (const Channel& channel : channels_)
    for (const Entry& entry : channel.entries) {
      if (entry.state == kOpenEntry) ++open;
      if (entry.state == kEnded) throw ModelError(input.name + ": an ended read has no record");
    }
  if (reads_started_ != issued_ + open)
    throw ModelError(input.name + ": " + std::to_string(reads_started_) + " reads started, " +
                     std::to_string(issued_) + " records, " + std::to_string(open) + " still open");
  result_.reads = static_cast<int>(reads_started_);

  try {
    check_expects();
  } catch (const ModelError& error) {
    throw ModelError(input.name + ": " + error.what());
  }
  return result_;
}

void Filter::host(const Command& command) {
  const std::vector<int>& v = command.values;
  switch (command.kind) {
    case Command::kIdle:
      idle_ = v[0];
      break;
    case Command::kActive:
      active_ = v;
      break;
    case Command::kEventThreshold:
      event_threshold_ = v[0];
      break;
    case Command::kReadTimeout:
      read_timeout_ = static_cast<uint32_t>(v[0]);
      break;
    case Command::kControl:
      control(v[0], v[1] != 0, v[2]);
      break;
    case Command::kSettings: {
      Channel& channel = channels_[v[0]];
      if (channel.enabled) {
        refuse(command);
        break;
      }
      channel.open_level = v[1];
      channel.offset = v[2];
      channel.scale = v[3];
      break;
    }
    case Command::kLevelsLine: {
      if (bank_bound(v[0]) || active_bank_ == v[0]) {
        refuse(command);
        break;
      }
      Target& target = banks_[v[0]].targets[v[1]];
      for (int j = 0; j < kLevels; ++j) {
        target.level[j] = static_cast<uint8_t>(v[2 + j] & 0xff);
        target.weight[j] = static_cast<uint8_t>(v[2 + j] >> 8);
      }
      break;
    }
    case Command::kThresholds:
      if (bank_bound(v[0]) || active_bank_ == v[0]) {
        refuse(command);
        break;
      }
      for (int n = v[1]; n <= v[2]; ++n) {
        banks_[v[0]].thresholds[n - 1].pass = static_cast<uint16_t>(v[3]);
        banks_[v[0]].thresholds[n - 1].bound = static_cast<uint16_t>(v[4]);
      }
      break;
    case Command::kMask:
      if (bank_bound(v[0]) || active_bank_ == v[0]) {
        refuse(command);
        break;
      }
      banks_[v[0]].mask = static_cast<uint16_t>(v[1]);
      break;
    case Command::kCommit:
      active_bank_ = v[0];
      break;
    case Command::kTrace:
      // an arm during a capture waits for the traced read's record
      if (capturing_) {
        arm_waiting_ = true;
        arm_channel_ = v[0];
        break;
      }
      trace_armed_ = true;
      trace_channel_ = v[0];
      break;
    case Command::kLatency:
      latency_ = options_.latency >= 0 ? options_.latency : v[0];
      break;
    case Command::kFifoDepth:
      fifo_depth_ = static_cast<size_t>(v[0]);
      break;
    case Command::kRow:
    case Command::kDrop:
      row(v, command.kind == Command::kDrop);
      break;
    case Command::kExpect:
      expects_.push_back(Expect{command.line, v, command.text});
      break;
    case Command::kExpectWidth:
      if (v[0] == options_.band_width)
        expects_.push_back(Expect{command.line, std::vector<int>(v.begin() + 1, v.end()), command.text});
      break;
  }
}

void Filter::control(int number, bool enable, int action) {
  Channel& channel = channels_[number];
  if (channel.enabled && !enable) {
    for (Entry& entry : channel.entries)
      if (entry.state == kOpenEntry || entry.state == kEnded) abort(number, entry, kDisabled);
    channel.entry = -1;
  }
  if (channel.enabled != enable) channel.phase = kUnknown;
  channel.enabled = enable;
  channel.action = action;
}

bool Filter::bank_bound(int bank) const {
  for (const Channel& channel : channels_)
    for (const Entry& entry : channel.entries)
      if (entry.state != kFree && entry.bank == bank) return true;
  return false;
}

void Filter::row(const std::vector<int>& samples, bool dropped) {
  ++row_;

  // deliver the row, a dropped row reaches no channel
  if (!dropped) {
    std::vector<int> value(kChannels, idle_);
    for (size_t k = 0; k < active_.size(); ++k) value[active_[k]] = samples[k];
    for (int number = 0; number < kChannels; ++number)
      if (channels_[number].enabled) sample(number, value[number]);
  }

  // serve chunks whose latency has passed
  while (!fifo_.empty() && fifo_.front().row + latency_ <= row_) {
    Chunk chunk = fifo_.front();
    fifo_.pop_front();
    serve(chunk);
  }
}

void Filter::sample(int number, int x) {
  Channel& channel = channels_[number];
  switch (channel.phase) {
    case kUnknown:
      if (x >= channel.open_level) channel.phase = kOpen;
      return;
    case kOpen:
      if (x < channel.open_level) start_read(number, x);
      return;
    default:
      break;
  }

  if (x >= channel.open_level) {
    end_read(number, false);
    channel.phase = kOpen;
    return;
  }
  if (read_timeout_ != 0 && channel.samples >= read_timeout_) {
    end_read(number, true);
    channel.phase = kUnknown;
    return;
  }

  ++channel.samples;
  int64_t deviation = std::llabs(static_cast<int64_t>(x) * channel.n - channel.sum);
  if ((channel.n >= kMinEvent && deviation > static_cast<int64_t>(event_threshold_) * channel.n) ||
      channel.n == kMaxEvent) {
    emit(number);
    channel.n = 1;
    channel.sum = static_cast<uint32_t>(x);
    return;
  }
  ++channel.n;
  channel.sum += static_cast<uint32_t>(x);
}

void Filter::start_read(int number, int x) {
  Channel& channel = channels_[number];
  channel.read = (channel.read + 1) & 0xffff;
  channel.n = 1;
  channel.sum = static_cast<uint32_t>(x);
  channel.samples = 1;
  channel.phase = kRead;
  channel.entry = -1;
  ++reads_started_;

  bool traced = trace_armed_ && trace_channel_ == number;
  if (traced) {
    trace_armed_ = false;
    trace_.clear();
  }

  // take a free entry, lowest first
  int index = channel.entries[0].state == kFree ? 0 : channel.entries[1].state == kFree ? 1 : -1;
  if (index < 0) {
    Record record;
    record.channel = number;
    record.read = channel.read;
    record.reason = kOverrun;
    record.bank = active_bank_;
    issue(number, nullptr, record);
    return;
  }

  Entry& entry = channel.entries[index];
  entry.state = kOpenEntry;
  entry.read = channel.read;
  entry.bank = active_bank_;
  entry.mask = banks_[active_bank_].mask;
  entry.events = 0;
  entry.horizon = 0;
  entry.pending = 0;
  entry.timeout = false;
  entry.traced = traced;
  entry.outcome.fill(Outcome{});
  channel.entry = index;
  if (traced) capturing_ = true;
}

void Filter::end_read(int number, bool timeout) {
  Channel& channel = channels_[number];
  if (channel.n >= kMinEvent) emit(number);
  int index = channel.entry;
  channel.entry = -1;
  if (index < 0) return;

  Entry& entry = channel.entries[index];
  if (entry.state != kOpenEntry || entry.read != channel.read) return;
  entry.state = kEnded;
  entry.timeout = timeout;
  if (entry.pending == 0) {
    decide_at_end(number, entry);
    release(entry);
  }
}

void Filter::emit(int number) {
  Channel& channel = channels_[number];
  int level = normalize(event_mean(channel.sum, channel.n), channel.offset, channel.scale);
  if (channel.entry < 0) return;
  Entry& entry = channel.entries[channel.entry];
  if (entry.state != kOpenEntry || entry.read != channel.read) return;

  int k = entry.events++;
  if (k >= kMaxEvents) return;
  entry.ring[k] = static_cast<uint8_t>(level);
  char line[64];
  std::snprintf(line, sizeof line, "event %d %d %d %d %d", number, entry.read, channel.entry, k, level);
  result_.events.push_back(line);
  if (k % kChunk != kChunk - 1) return;

  // raise a ready chunk
  if (fifo_.size() >= fifo_depth_) {
    abort(number, entry, kOverrun);
    return;
  }
  fifo_.push_back(Chunk{number, channel.entry, entry.read, k / kChunk, row_});
  ++entry.pending;
}

void Filter::serve(const Chunk& chunk) {
  Entry& entry = channels_[chunk.channel].entries[chunk.entry];
  ++result_.chunks;
  if ((entry.state == kOpenEntry || entry.state == kEnded) && entry.read == chunk.read)
    align(chunk.channel, entry, chunk.index);
  --entry.pending;
  if (entry.pending < 0) throw ModelError("chunk count below zero");
  if (entry.state == kEnded && entry.pending == 0) decide_at_end(chunk.channel, entry);
  release(entry);
}

void Filter::align(int number, Entry& entry, int chunk) {
  const int width = options_.band_width;
  const int depth = history(width);
  int end = kChunk * (chunk + 1);
  if (entry.horizon != kChunk * chunk)
    throw ModelError("chunk " + std::to_string(chunk) + " served at horizon " + std::to_string(entry.horizon));

  // fill the chunk buffer
  int buffer_first = kChunk * chunk - depth;
  std::vector<uint8_t> buffer(depth + kChunk, 0);
  for (int k = 0; k < depth + kChunk; ++k)
    if (buffer_first + k >= 0) buffer[k] = entry.ring[buffer_first + k];

  if (entry.mask == 0) {
    apply_rules(number, entry, true);
    return;
  }

  bool ties_to_reference = false;
#ifdef LV_BREAK_TIES
  // Deliberate fault: the self-check must see job size 7 differ.
  ties_to_reference = options_.job_size == 7;
#endif

  const Bank& bank = banks_[entry.bank];
  std::optional<Record> early;
  for (int horizon = entry.horizon; horizon < end;) {
    int next = std::min((horizon / options_.job_size + 1) * options_.job_size, end);
    EventWindow window;
    window.first = std::max(0, horizon - depth);
    window.end = next;
    window.data = buffer.data() + (window.first - buffer_first);

    // run one job per live target
    for (int order = 0; order < kTargets; ++order) {
      int target = options_.reverse ? kTargets - 1 - order : order;
      if (!((entry.mask >> target) & 1) || entry.outcome[target].status != kLive) continue;

      int slot = number * kTargets + target;
      BandState band;
      JobVector vector;
      if (horizon == 0) {
        band.start(width);
      } else {
        auto found = slots_.find(slot);
        if (found == slots_.end()) throw ModelError("no band state for target " + std::to_string(target));
        band = BandState::unpack(found->second, width);
        if (band.status != kLive || band.count != horizon)
          throw ModelError("band state of target " + std::to_string(target) + " holds count " +
                           std::to_string(band.count) + " at horizon " + std::to_string(horizon));
        if (observer_) vector.state_in = found->second;
      }

      JobResult job = run_job(band, width, window, bank.targets[target], bank.thresholds, next, ties_to_reference);
      ++result_.jobs;
      entry.outcome[target] = Outcome{job.status, job.count, job.cost};
      if (job.status == kLive) slots_[slot] = band.pack(width);

      if (entry.traced) {
        for (size_t k = 0; k < job.steps.size(); ++k) {
          int step = job.first_step - 2 + static_cast<int>(k);
          if (step < 0 || step >= 1024) throw ModelError("trace step " + std::to_string(step) + " out of range");
          trace_[target * 1024 + step] = job.steps[k];
        }
      }

      if (observer_) {
        vector.index = result_.jobs - 1;
        vector.channel = number;
        vector.read = entry.read;
        vector.target = target;
        vector.bank = entry.bank;
        vector.chunk = chunk;
        vector.horizon = next;
        vector.first = horizon == 0;
        vector.traced = entry.traced;
        vector.levels = &bank.targets[target];
        vector.thresholds = &bank.thresholds;
        vector.buffer_first = buffer_first;
        vector.buffer = buffer;
        vector.result = job;
        if (job.status == kLive) vector.state_out = slots_[slot];
        observer_(vector);
      }
    }

    // A decision seen inside the chunk must equal the one at its end.
    entry.horizon = next;
    Record record;
    if (next < end && !early && evaluate(number, entry, false, record)) early = record;
    horizon = next;
  }

  Record record;
  bool decided = evaluate(number, entry, true, record);
  if (early && (!decided || early->text() != record.text()))
    throw ModelError("decision '" + early->text() + "' inside chunk " + std::to_string(chunk) + " became '" +
                     (decided ? record.text() : std::string("none")) + "' at its end");
  if (decided) issue(number, &entry, record);
}

bool Filter::apply_rules(int number, Entry& entry, bool last_piece) {
  Record record;
  if (!evaluate(number, entry, last_piece, record)) return false;
  issue(number, &entry, record);
  return true;
}

bool Filter::evaluate(int number, const Entry& entry, bool last_piece, Record& record) const {
  const Channel& channel = channels_[number];
  int match = channel.action ? kEject : kKeep;
  int opposite = channel.action ? kKeep : kEject;

  record = Record{};
  record.channel = number;
  record.read = entry.read;
  record.bank = entry.bank;

  // no live target in the bank
  if (entry.mask == 0) {
    record.reason = kStop;
    return true;
  }

  // earliest pass
  int best = -1;
  bool live = false;
  for (int target = 0; target < kTargets; ++target) {
    if (!((entry.mask >> target) & 1)) continue;
    const Outcome& outcome = entry.outcome[target];
    if (outcome.status == kLive) live = true;
    if (outcome.status != kPassed) continue;
    if (best < 0 || outcome.count < entry.outcome[best].count ||
        (outcome.count == entry.outcome[best].count && outcome.cost < entry.outcome[best].cost))
      best = target;
  }
  if (best >= 0) {
    record.decision = match;
    record.reason = kPass;
    record.candidate = best;
    record.valid = 1;
    record.cost = entry.outcome[best].cost;
    record.count = entry.outcome[best].count;
    return true;
  }

  // every target stopped, take the last stop
  if (!live) {
    for (int target = 0; target < kTargets; ++target) {
      if (!((entry.mask >> target) & 1)) continue;
      const Outcome& outcome = entry.outcome[target];
      if (best < 0 || outcome.count > entry.outcome[best].count ||
          (outcome.count == entry.outcome[best].count && outcome.cost < entry.outcome[best].cost))
        best = target;
    }
    record.decision = opposite;
    record.reason = kStop;
    record.candidate = best;
    record.valid = 1;
    record.cost = entry.outcome[best].cost;
    record.count = entry.outcome[best].count;
    return true;
  }

  if (!last_piece) return false;

  // limit, or the last full chunk of an ended read
  bool limit = entry.horizon == kMaxEvents;
  bool ended = entry.state == kEnded && entry.horizon == aligned_horizon(entry.events);
  if (!limit && !ended) return false;
  for (int target = 0; target < kTargets; ++target) {
    if (!((entry.mask >> target) & 1) || entry.outcome[target].status != kLive) continue;
    if (best < 0 || entry.outcome[target].cost < entry.outcome[best].cost) best = target;
  }
  record.reason = limit ? kLimit : entry.timeout ? kTimeout : kEnd;
  record.candidate = best;
  record.valid = 1;
  record.cost = entry.outcome[best].cost;
  record.count = entry.horizon;
  return true;
}

void Filter::decide_at_end(int number, Entry& entry) {
  int horizon = aligned_horizon(entry.events);
  if (horizon == 0) {
    Record record;
    record.channel = number;
    record.read = entry.read;
    record.reason = entry.timeout ? kTimeout : kEnd;
    record.bank = entry.bank;
    issue(number, &entry, record);
    return;
  }
  if (entry.horizon != horizon)
    throw ModelError("read ended at horizon " + std::to_string(entry.horizon) + " of " + std::to_string(horizon));
  if (!apply_rules(number, entry, true)) throw ModelError("ended read left undecided");
}

void Filter::issue(int number, Entry* entry, Record record) {
  if (entry) {
    if (entry->state != kOpenEntry && entry->state != kEnded)
      throw ModelError("second record for channel " + std::to_string(number) + " read " +
                       std::to_string(entry->read));
    entry->state = record.reason == kOverrun || record.reason == kDisabled ? kAborted : kDecided;
  }
  ++issued_;
  records_.push_back(record);
  result_.lines.push_back(record.text());

  // close the trace with the traced read's record
  if (!entry || !entry->traced) return;
  for (const auto& [address, value] : trace_) {
    char line[80];
    std::snprintf(line, sizeof line, "trace %d %d %d %09llx", number, record.read, address,
                  static_cast<unsigned long long>(value));
    result_.lines.push_back(line);
  }
  result_.trace_entries += static_cast<int>(trace_.size());
  trace_.clear();
  entry->traced = false;

  // the capture has ended, so a waiting arm takes effect
  capturing_ = false;
  if (arm_waiting_) {
    arm_waiting_ = false;
    trace_armed_ = true;
    trace_channel_ = arm_channel_;
  }
}

void Filter::abort(int number, Entry& entry, int reason) {
  Record record;
  record.channel = number;
  record.read = entry.read;
  record.reason = reason;
  record.bank = entry.bank;
  issue(number, &entry, record);
  release(entry);
}

void Filter::release(Entry& entry) {
  if ((entry.state == kDecided || entry.state == kAborted) && entry.pending == 0) entry.state = kFree;
}

void Filter::check_expects() {
  for (const Expect& expect : expects_) {
    const std::vector<int>& want = expect.fields;
    const Record* found = nullptr;
    for (const Record& record : records_)
      if (record.channel == want[0] && record.read == want[1]) {
        found = &record;
        break;
      }
    if (!found)
      throw ModelError("line " + std::to_string(expect.line) + ": no record for channel " +
                       std::to_string(want[0]) + " read " + std::to_string(want[1]));
    int got[9] = {found->channel, found->read,  found->decision, found->reason, found->candidate,
                  found->valid,   found->cost, found->count,    found->bank};
    for (int field = 2; field < 9; ++field)
      if (want[field] >= 0 && want[field] != got[field])
        throw ModelError("line " + std::to_string(expect.line) + ": expected '" + expect.text + "', got '" +
                         found->text() + "'");
  }
}

}  // namespace

RunResult run_case(const Case& input, const Options& options, const JobObserver& observer) {
  Filter filter(options, observer);
  return filter.run(input);
}

}  // namespace lv
