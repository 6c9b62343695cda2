// Read filter model front end
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <sstream>

#include "lvmodel.h"

namespace {

const char kUsage[] =
    "usage: lvmodel run CASE [--band-width W] [--job-size N] [--reverse] [--latency ROWS] [--out FILE]\n"
    "                  [--events FILE]\n"
    "       lvmodel selfcheck [--band-width W]... CASE...\n"
    "       lvmodel vectors CASE --out DIR [--band-width W]\n";

struct Arguments {
  std::string command;
  std::vector<std::string> cases;
  std::vector<int> widths;
  lv::Options options;
  std::string out;
  std::string events;
};

int number(const std::string& text) {
  size_t used = 0;
  int value = std::stoi(text, &used);
  if (used != text.size()) throw lv::ModelError("bad number '" + text + "'");
  return value;
}

Arguments parse(int argc, char** argv) {
  if (argc < 2) throw lv::ModelError(kUsage);
  Arguments arguments;
  arguments.command = argv[1];
  for (int k = 2; k < argc; ++k) {
    std::string word = argv[k];
    auto value = [&]() -> std::string {
      if (k + 1 >= argc) throw lv::ModelError(word + " needs a value");
      return argv[++k];
    };
    if (word == "--band-width")
      arguments.widths.push_back(number(value()));
    else if (word == "--job-size")
      arguments.options.job_size = number(value());
    else if (word == "--latency")
      arguments.options.latency = number(value());
    else if (word == "--reverse")
      arguments.options.reverse = true;
    else if (word == "--out")
      arguments.out = value();
    else if (word == "--events")
      arguments.events = value();
    else if (word.rfind("--", 0) == 0)
      throw lv::ModelError("unknown option " + word);
    else
      arguments.cases.push_back(word);
  }
  return arguments;
}

std::string beat_hex(const lv::Beat& beat) {
  char text[40];
  std::snprintf(text, sizeof text, "%016llx%016llx", static_cast<unsigned long long>(beat[1]),
                static_cast<unsigned long long>(beat[0]));
  return text;
}

int run(const Arguments& arguments) {
  if (arguments.cases.size() != 1) throw lv::ModelError("run takes one case");
  lv::Options options = arguments.options;
  if (arguments.widths.size() > 1) throw lv::ModelError("run takes one band width");
  if (!arguments.widths.empty()) options.band_width = arguments.widths[0];

  lv::Case input = lv::read_case(arguments.cases[0]);
  lv::RunResult result = lv::run_case(input, options);

  std::ofstream file;
  if (!arguments.out.empty()) {
    file.open(arguments.out);
    if (!file) throw lv::ModelError("cannot write " + arguments.out);
  }
  std::ostream& out = arguments.out.empty() ? std::cout : file;
  for (const std::string& line : result.lines) out << line << '\n';

  // levels of the queued events, for the event ring in the SDRAM
  if (!arguments.events.empty()) {
    std::ofstream events(arguments.events);
    if (!events) throw lv::ModelError("cannot write " + arguments.events);
    for (const std::string& line : result.events) events << line << '\n';
  }
  std::cerr << input.name << ": " << result.reads << " reads, " << result.jobs << " jobs, " << result.chunks
            << " chunks, " << result.trace_entries << " trace entries\n";
  return 0;
}

// Compare a run with the reference run, return the first difference.
std::string compare(const lv::RunResult& reference, const lv::RunResult& other) {
  size_t lines = std::max(reference.lines.size(), other.lines.size());
  for (size_t k = 0; k < lines; ++k) {
    std::string want = k < reference.lines.size() ? reference.lines[k] : "(none)";
    std::string got = k < other.lines.size() ? other.lines[k] : "(none)";
    if (want != got) return "line " + std::to_string(k + 1) + " '" + got + "' against '" + want + "'";
  }
  return "";
}

// Check the packed layout against the slot format: position k's two costs
// at bit 24k, the header at bit 24W, band s - 1 cell 69 across beats 12 and
// 13 at W = 70.
void check_state_format(int width) {
  lv::BandState band;
  band.start(width);
  for (int k = 0; k < width; ++k) {
    band.last[k] = static_cast<uint16_t>(0x100 + k);
    band.before[k] = static_cast<uint16_t>(0x800 + k);
  }
  band.a = 300;
  band.b = -5;
  std::vector<lv::Beat> beats = band.pack(width);

  auto field = [&](int position, int bits) {
    uint64_t value = 0;
    for (int bit = bits - 1; bit >= 0; --bit) {
      int at = position + bit;
      value = value << 1 | ((beats[at / 128][at % 128 / 64] >> (at % 64)) & 1);
    }
    return value;
  };
  std::string where = "state format at W=" + std::to_string(width) + ": ";
  if (static_cast<int>(beats.size()) != (width == 70 ? 14 : 13))
    throw lv::ModelError(where + std::to_string(beats.size()) + " beats");
  for (int k = 0; k < width; ++k)
    if (field(24 * k, 12) != band.last[k] || field(24 * k + 12, 12) != band.before[k])
      throw lv::ModelError(where + "position " + std::to_string(k) + " misplaced");
  if (field(24 * width, 10) != 300 || field(24 * width + 10, 10) != 0x3fb)
    throw lv::ModelError(where + "header misplaced");
  if (width == 70) {
    int cell = 0x100 + 69;
    bool split = (beats[12][1] >> 56) == static_cast<uint64_t>(cell & 0xff) &&
                 (beats[13][0] & 0xf) == static_cast<uint64_t>(cell >> 8);
    if (!split) throw lv::ModelError(where + "cell 69 not split across beats 12 and 13");
  }
}

int selfcheck(const Arguments& arguments) {
  std::vector<int> widths = arguments.widths.empty() ? std::vector<int>{64, 70} : arguments.widths;
  if (arguments.cases.empty()) throw lv::ModelError("selfcheck found no case");

  struct Variant {
    int job_size;
    bool reverse;
  };
  const Variant variants[] = {{64, true}, {1, false}, {1, true}, {7, false}, {7, true}, {100, false}, {100, true}};

  int passed = 0;
  int failed = 0;
  for (const std::string& path : arguments.cases) {
    std::string name = path.substr(path.find_last_of('/') + 1);
    std::ostringstream summary;
    std::string failure;
    try {
      lv::Case input = lv::read_case(path);
      name = input.name;
      for (int width : widths) {
        check_state_format(width);
        lv::Options options = arguments.options;
        options.band_width = width;
        options.job_size = 64;
        options.reverse = false;
        lv::RunResult reference = lv::run_case(input, options);
        if (reference.reads == 0) throw lv::ModelError("no read in the case");
        summary << " W=" << width << " " << reference.reads << " reads " << reference.lines.size() << " lines "
                << reference.trace_entries << " trace entries;";

        for (const Variant& variant : variants) {
          options.job_size = variant.job_size;
          options.reverse = variant.reverse;
          std::string where = "W=" + std::to_string(width) + " job size " + std::to_string(variant.job_size) +
                              (variant.reverse ? " reversed" : "") + ": ";
          try {
            std::string difference = compare(reference, lv::run_case(input, options));
            if (!difference.empty()) throw lv::ModelError(difference);
          } catch (const lv::ModelError& error) {
            throw lv::ModelError(where + error.what());
          }
        }
      }
    } catch (const std::exception& error) {
      failure = error.what();
    }

    if (failure.empty()) {
      ++passed;
      std::cout << "PASS " << name << ":" << summary.str() << std::endl;
    } else {
      ++failed;
      std::cout << "FAIL " << name << ": " << failure << std::endl;
    }
  }
  std::cout << passed << " passed, " << failed << " failed" << std::endl;
  return failed == 0 && passed > 0 ? 0 : 1;
}

int vectors(const Arguments& arguments) {
  if (arguments.cases.size() != 1) throw lv::ModelError("vectors takes one case");
  if (arguments.out.empty()) throw lv::ModelError("vectors needs --out DIR");
  lv::Options options = arguments.options;
  if (arguments.widths.size() > 1) throw lv::ModelError("vectors takes one band width");
  if (!arguments.widths.empty()) options.band_width = arguments.widths[0];
  options.job_size = 64;
  options.reverse = false;

  std::filesystem::create_directories(arguments.out);
  std::string path = arguments.out + "/vectors.txt";
  std::ofstream out(path);
  if (!out) throw lv::ModelError("cannot write " + path);

  lv::Case input = lv::read_case(arguments.cases[0]);
  const int width = options.band_width;
  out << "band_width " << width << "\nhistory " << lv::history(width) << "\nbeats " << lv::state_beats(width)
      << "\n";

  std::map<std::string, int> levels;
  std::map<std::string, int> thresholds;
  char text[64];

  auto observer = [&](const lv::JobVector& job) {
    // tables, each written once before its first job
    std::string table;
    for (int j = 0; j < lv::kLevels; ++j) {
      std::snprintf(text, sizeof text, " %03x", job.levels->level[j] | job.levels->weight[j] << 8);
      table += text;
    }
    auto found = levels.find(table);
    if (found == levels.end()) {
      found = levels.emplace(table, static_cast<int>(levels.size())).first;
      out << "levels " << found->second << table << "\n";
    }
    int levels_id = found->second;

    table.clear();
    for (const lv::Threshold& entry : *job.thresholds) {
      std::snprintf(text, sizeof text, " %06x", entry.bound << 12 | entry.pass);
      table += text;
    }
    found = thresholds.find(table);
    if (found == thresholds.end()) {
      found = thresholds.emplace(table, static_cast<int>(thresholds.size())).first;
      out << "thresholds " << found->second << table << "\n";
    }
    int thresholds_id = found->second;

    // job inputs
    out << "job " << job.index << " " << job.channel << " " << job.read << " " << job.target << " " << job.bank
        << " " << job.chunk << " " << job.horizon << " " << (job.first ? 1 : 0) << " " << (job.traced ? 1 : 0)
        << " " << levels_id << " " << thresholds_id << "\n";
    out << "state_in " << job.state_in.size();
    for (const lv::Beat& beat : job.state_in) out << " " << beat_hex(beat);
    out << "\nevents " << job.buffer_first << " " << job.buffer.size();
    for (uint8_t level : job.buffer) {
      std::snprintf(text, sizeof text, " %02x", level);
      out << text;
    }

    // expected outputs
    out << "\nsteps " << job.result.first_step << " " << job.result.steps.size();
    for (uint64_t entry : job.result.steps) {
      std::snprintf(text, sizeof text, " %09llx", static_cast<unsigned long long>(entry));
      out << text;
    }
    out << "\noutcome " << job.result.status << " " << job.result.count << " " << job.result.cost << "\n";
    out << "state_out " << job.state_out.size();
    for (const lv::Beat& beat : job.state_out) out << " " << beat_hex(beat);
    out << "\nend\n";
  };

  lv::RunResult result = lv::run_case(input, options, observer);
  out << "# " << result.jobs << " jobs\n";
  out.close();
  if (!out) throw lv::ModelError("write to " + path + " failed");

  std::ofstream records(arguments.out + "/records.txt");
  for (const std::string& line : result.lines) records << line << '\n';
  if (!records) throw lv::ModelError("write to " + arguments.out + "/records.txt failed");
  std::cerr << input.name << ": " << result.jobs << " jobs written to " << path << "\n";
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Arguments arguments = parse(argc, argv);
    if (arguments.command == "run") return run(arguments);
    if (arguments.command == "selfcheck") return selfcheck(arguments);
    if (arguments.command == "vectors") return vectors(arguments);
    std::cerr << kUsage;
    return 2;
  } catch (const std::exception& error) {
    std::cerr << "lvmodel: " << error.what() << "\n";
    return 1;
  }
}
