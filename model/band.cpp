// Banded alignment and state format
#include <algorithm>
#include <cstdlib>

#include "lvmodel.h"

namespace lv {

int history(int band_width) { return (band_width + 3) / 4 * 4; }

int state_beats(int band_width) { return (2 * band_width * 12 + 64 + 127) / 128; }

uint32_t reciprocal(int n) { return static_cast<uint32_t>(((1u << 17) + n) / (2u * n)); }

int event_mean(uint32_t sum, int n) {
  uint64_t product = static_cast<uint64_t>(sum) * reciprocal(n);
  return static_cast<int>((product + (1u << 15)) >> 16);
}

int normalize(int mean, int offset, int scale) {
  int64_t product = static_cast<int64_t>(mean - offset) * scale;
  int64_t level = (product + (1 << 11)) >> 12;
  return static_cast<int>(std::clamp<int64_t>(level, 0, 255));
}

int EventWindow::at(int index) const {
  if (index < first || index >= end)
    throw ModelError("event " + std::to_string(index) + " read outside the chunk buffer [" +
                     std::to_string(first) + ", " + std::to_string(end) + ")");
  return data[index - first];
}

void BandState::start(int band_width) {
  int half = band_width / 2;
  last.assign(band_width, kInf);
  before.assign(band_width, kInf);
  before[half] = 0;
  a = half;
  b = -half - 1;
  ref_move = false;
  status = kLive;
  count = 0;
  cost = kInf;
}

namespace {

void put_bits(std::vector<Beat>& beats, int position, int width, uint64_t value) {
  for (int bit = 0; bit < width; ++bit) {
    int at = position + bit;
    if ((value >> bit) & 1) beats[at / 128][(at % 128) / 64] |= uint64_t{1} << (at % 64);
  }
}

uint64_t get_bits(const std::vector<Beat>& beats, int position, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; ++bit) {
    int at = position + bit;
    value |= ((beats[at / 128][(at % 128) / 64] >> (at % 64)) & 1) << bit;
  }
  return value;
}

int sign_extend(uint64_t value, int width) {
  int64_t shifted = static_cast<int64_t>(value << (64 - width));
  return static_cast<int>(shifted >> (64 - width));
}

}  // namespace

std::vector<Beat> BandState::pack(int band_width) const {
  std::vector<Beat> beats(state_beats(band_width), Beat{0, 0});
  // both costs of position k side by side, band s - 1 low
  for (int k = 0; k < band_width; ++k) {
    put_bits(beats, 24 * k, 12, last[k]);
    put_bits(beats, 24 * k + 12, 12, before[k]);
  }

  int header = 24 * band_width;
  put_bits(beats, header + 0, 10, static_cast<uint64_t>(a) & 0x3ff);
  put_bits(beats, header + 10, 10, static_cast<uint64_t>(b) & 0x3ff);
  put_bits(beats, header + 20, 1, ref_move ? 1 : 0);
  put_bits(beats, header + 21, 2, status);
  put_bits(beats, header + 23, 10, count);
  put_bits(beats, header + 33, 12, cost);
  return beats;
}

BandState BandState::unpack(const std::vector<Beat>& beats, int band_width) {
  if (static_cast<int>(beats.size()) != state_beats(band_width))
    throw ModelError("band state of " + std::to_string(beats.size()) + " beats");
  BandState band;
  band.last.resize(band_width);
  band.before.resize(band_width);
  for (int k = 0; k < band_width; ++k) {
    band.last[k] = static_cast<uint16_t>(get_bits(beats, 24 * k, 12));
    band.before[k] = static_cast<uint16_t>(get_bits(beats, 24 * k + 12, 12));
  }

  int header = 24 * band_width;
  band.a = sign_extend(get_bits(beats, header + 0, 10), 10);
  band.b = sign_extend(get_bits(beats, header + 10, 10), 10);
  band.ref_move = get_bits(beats, header + 20, 1) != 0;
  band.status = static_cast<int>(get_bits(beats, header + 21, 2));
  band.count = static_cast<int>(get_bits(beats, header + 23, 10));
  band.cost = static_cast<int>(get_bits(beats, header + 33, 12));
  for (int bit = header + 45; bit < 128 * state_beats(band_width); ++bit)
    if (get_bits(beats, bit, 1) != 0) throw ModelError("band state has bits set above the header");
  return band;
}

JobResult run_job(BandState& band, int band_width, const EventWindow& events, const Target& target,
                  const Thresholds& thresholds, int horizon, bool ties_to_reference) {
  const int width = band_width;
  JobResult result;
  result.first_step = band.next_step();
  std::vector<uint16_t> next(width);

  auto cell = [width](const std::vector<uint16_t>& band_cells, int k) -> int {
    return (k < 0 || k >= width) ? kInf : band_cells[k];
  };

  for (;;) {
    // choose the move from band s - 1
    bool ref;
    if (band.b + width - 1 >= kLevels - 1)
      ref = false;
    else if (ties_to_reference && band.last[0] < kInf)
      ref = band.last[width - 1] <= band.last[0];
    else
      ref = band.last[width - 1] < band.last[0];

    // pause before an event move past the horizon
    if (!ref && band.a + 1 >= horizon) {
      band.status = kLive;
      band.count = horizon;
      band.cost = *std::min_element(band.last.begin(), band.last.end());
      break;
    }

    int a = ref ? band.a : band.a + 1;
    int b = ref ? band.b + 1 : band.b;
    int shift = band.ref_move ? 1 : 0;

    // check the lane's event span against the chunk buffer
    int span_first = std::max(0, a - width + 1);
    if (span_first < events.first || a >= events.end)
      throw ModelError("step " + std::to_string(a + b + 2) + " needs events " + std::to_string(span_first) +
                       " to " + std::to_string(a) + " outside the chunk buffer [" +
                       std::to_string(events.first) + ", " + std::to_string(events.end) + ")");

    // update cells
    int minimum = kInf;
    for (int k = 0; k < width; ++k) {
      int i = a - k;
      int j = b + k;
      if (i < 0 || j < 0 || j >= kLevels) {
        next[k] = kInf;
        continue;
      }
      int up = ref ? cell(band.last, k + 1) : cell(band.last, k);
      int left = ref ? cell(band.last, k) : cell(band.last, k - 1);
      int diagonal = ref ? cell(band.before, k + shift) : cell(band.before, k - 1 + shift);
      int best = std::min({up, left, diagonal});
      int cost = std::abs(events.at(i) - target.level[j]) << target.weight[j];
      next[k] = static_cast<uint16_t>(std::min(best + cost, kInf));
      minimum = std::min<int>(minimum, next[k]);
    }

    band.before.swap(band.last);
    band.last.swap(next);
    band.a = a;
    band.b = b;
    band.ref_move = ref;

    // pass, then stop
    int n = a + 1;
    const Threshold& entry = thresholds[n - 1];
    int status = kLive;
    if (minimum < entry.pass)
      status = kPassed;
    else if (minimum > entry.bound)
      status = kStopped;

    uint64_t trace = static_cast<uint64_t>(a & 0x3ff) | (static_cast<uint64_t>(b & 0x3ff) << 10) |
                     (static_cast<uint64_t>(ref ? 1 : 0) << 20) | (static_cast<uint64_t>(minimum) << 21) |
                     (static_cast<uint64_t>(status) << 33);
    result.steps.push_back(trace);

    if (status != kLive) {
      band.status = status;
      band.count = n;
      band.cost = minimum;
      break;
    }
  }

  result.status = band.status;
  result.count = band.count;
  result.cost = band.cost;
  return result;
}

}  // namespace lv
