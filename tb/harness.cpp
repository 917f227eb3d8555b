#include <algorithm>
#include <cctype>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "ct_model.h"
#include "svdpi.h"

namespace {

// stimulus

struct Flow {
  uint32_t source_address = 0, destination_address = 0;
  uint16_t source_port = 0, destination_port = 0;
  uint32_t next_seq[2] = {0, 0};
  uint32_t initial_seq[2] = {0, 0};
  // ends of the newest two segments of each side that left the tracker
  uint32_t delivered_last[2] = {0, 0};
  uint32_t delivered_before[2] = {0, 0};
  int delivered_count[2] = {0, 0};
  uint16_t ip_id = 0;
  bool resolved = true;
  int link = 0;
  int first_link = -1;
  bool framed = false;
  int vlan = -1;  // VLAN ID of a frame line without vlan=, -1 untagged
};

struct Frame {
  int port = 0;
  std::vector<uint8_t> bytes;
  int gap = 12;
  int bad = 0;  // 0 good, 1 fcs, 2 runt, 3 giant
  int line = 0;
  int ip_offset = 14;
  bool parsed = false;
  ct::Request request;

  Flow* flow = nullptr;
  int direction = 0;
  uint32_t seq_end = 0;
  bool advances = false;
  bool ack_at_send = false;

  double start = -1, end = -1;
  bool sent = false;
  int good_index = -1;
  int sequence = -1;
  int epoch = -1;

  bool refused = false;
  bool requested = false;
  int64_t request_cycle = 0;
  int64_t shown_cycle = -1;
  ct::Settings intake_settings;
  bool has_verdict = false;
  int pass = 0, reason = 0;
  int64_t verdict_cycle = 0;
  bool traced = false;
  int trace_pass = 0, trace_reason = 0;
  int64_t trace_cycle = 0;
  bool policy = false;
  int policy_reason = 0;
  bool egressed = false;
  double egress_start = 0;
  bool lost = false;  // in flight at an engine restart

  // a frame in flight when its port restarted may lose its verdict or its egress
  double planned_start = -1;
  bool at_risk = false;
};

enum Kind {
  END = 0,
  WAIT = 2,
  FLUSH = 3,
  HOST_WRITE = 4,
  HOST_READ = 5,
  SDRAM_STALL = 6,
  RESET = 7,
  RXC_STOP = 8,
  RXC_START = 9,
  DRIFT = 10,
  QUEUE = 11,
  SDRAM_HOLD = 12,
  PHY_SET = 16,
  PHY_CHECK = 17,
  HOST_POLL = 18,
  IRQ_LEVEL = 19,
  COUNTERS = 40,
  ENGINE_RESTART = 41,
  RELAYS = 20,
  FAULT = 21,
  CONTEXT_CLOCK_STOP = 22,
  HEARTBEAT_STOP = 23,
  SERVICE = 24,
  EXPECT_COUNT = 25,
  BOARD_RESET = 26,
  LOCK_LOSS = 27,
  HOST_CUT = 28,
  BACKGROUND = 29,
  WRITE_HOLD = 30,
  EXPECT_VERDICTS = 31,
  DRAIN = 32,
  VERDICT_HOLD = 33,
  MARK = 36,
  PATH_RESET = 42,
  OSCILLATOR_STOP = 43,
  RESTART_IN_WRITE = 44,
  PRESET = 45
};

struct Command {
  int kind = END;
  int port = 0;
  int64_t value = 0;
  uint32_t address = 0, data = 0;
  int frame = -1;
  int line = 0;
  bool checked = false, refused = false;
  uint32_t expect = 0, mask = 0xFFFFFFFF;
  bool above = false;  // the read must exceed expect
  bool record_pop = false;  // RECORD_POP of the number last read from RECORD_14
  int record_vlan = -1;  // VLAN ID that the inverse mix must recover from RECORD_0 to RECORD_3
  int drain = 0;  // record_drain: 1 its RECORD_STATUS read, 2 a record word, 3 the record's pop
  int late_word = -1;  // late_counts: word 0 to 15 of counters 16 and 22, 16 more at the check
  bool from_mark = false;  // a wait counted from the latest mark
  int aged_preset = -1;  // age_position of a flow with an idle preset
};

// a meter context written straight into the SDRAM model and the reference image
struct Preset {
  ct::u128 mkey = 0;
  int port = 0;
  int line = 0;
  ct::Totals counts, moved;
  uint32_t idle = 0;
  bool in_use = true;
  int64_t seconds = -1;
};

const char* domain_names[] = {"rx0", "rx1", "rx2", "rx3", "tx", "ctx", "qspi", "pll", "sdram"};

struct Harness {
  std::string test;
  bool loopback = false;
  bool verbose = std::getenv("TB_VERBOSE") != nullptr;
  int errors = 0;
  int error_reports = 0;
  int late_word = -1;

  std::map<std::string, Flow> flows;
  std::deque<Frame> frames;
  std::vector<Command> commands;
  size_t next_command = 0;

  std::deque<int> queue[4];
  int current[4] = {-1, -1, -1, -1};
  std::vector<int> good[4];
  size_t requests_seen[4] = {0, 0, 0, 0};
  size_t verdicts_seen[4] = {0, 0, 0, 0};
  size_t egress_next[4] = {0, 0, 0, 0};
  std::vector<int> sent_order[4];
  std::vector<uint8_t> egress_bytes[4];
  int expected_epoch[4] = {-1, -1, -1, -1};
  size_t sequence_base[4] = {0, 0, 0, 0};

  ct::Settings settings;
  ct::ColdImage image{settings};
  int deadline_cycles = 562;
  long long allocate_cycle[4][256] = {};
  std::deque<long long> shown[4];
  long long last_verdict_cycle[4] = {-1000, -1000, -1000, -1000};
  int verdict_waits[4] = {0, 0, 0, 0};
  int miss_bound = 7;
  bool fault_expected = false;
  bool needs_aging = false, needs_meter = false, needs_buffer_answers = false;

  // the run's stop phase, from +phase, and how many phases the case declares
  int phase = 0, phases = 1;
  int buffer_answers = 0;
  bool needs_move_write_back = false, needs_move_buffer_read = false;
  int move_write_backs = 0, move_buffer_reads = 0;
  bool intake_deadline = false;
  long long intake_blocked = 0;
  int intake_checked = 0;
  long long intake_worst = 0;
  int refused[4] = {0, 0, 0, 0};
  int expected_refused[4] = {-1, -1, -1, -1};

  // verdict totals per reason, checked in steps once the frames queued so far drain
  struct VerdictStep {
    int line = 0;
    std::map<int, uint64_t> counts;
  };
  std::vector<VerdictStep> verdict_steps;
  uint64_t verdict_totals[14] = {};
  uint64_t verdict_base[14] = {};
  int age_operations = 0;
  int engine_restarts = 0, frames_lost = 0, sectors_loaded = 0;
  double miss_limit = 0;
  int misses_alone = 0, misses_shared = 0;
  double miss_alone_worst = 0, miss_alone_total = 0, miss_shared_worst = 0;
  uint32_t image_register = 0;
  bool line_busy[4] = {false, false, false, false};
  std::map<std::pair<int, ct::u128>, int> last_commit;
  std::map<ct::u128, int64_t> last_key_activity;
  std::set<uint32_t> written_sets;

  uint64_t counters[4][24] = {};
  int engine_evaluations = 0, policy_verdicts = 0, sectors_compared = 0, deadline_verdicts = 0;
  double worst_crossing = 0, worst_tagged_crossing = 0;
  int long_frames = 0, tagged_long_frames = 0;
  double first_send = -1, last_send = 0;
  uint64_t bytes_in = 0;
  uint64_t bytes_out = 0;
  double first_egress = -1, last_egress = 0;

  bool acks_delivered = false;
  bool expect_forward = false;
  std::set<int> intended_drops;
  std::set<int> expected_reasons;
  int sector_mismatches = 0, creation_mismatches = 0;
  std::vector<double> long_crossings, tagged_crossings;
  double mark_time = -1;
  bool phase_open = false;
  uint64_t phase_start_counts[14] = {};
  uint64_t marked_bytes_in = 0, marked_bytes_out = 0;
  uint64_t marked_frames_in = 0, marked_tagged_in = 0;
  uint64_t marked_kind_in[7] = {}, marked_kind_giants[7] = {};
  std::map<std::pair<int, size_t>, std::vector<double>> kind_crossings;
  double marked_first_send = -1, marked_last_send = 0, marked_first_egress = -1, marked_last_egress = 0;

  std::map<uint32_t, uint32_t> registers;
  const Command* host_expectation = nullptr;

  // meter image: presets, the hot sector of the way being compared, the
  // record number last read and a RECORD_POP cut short, which may have acted
  std::vector<Preset> presets;
  int current_preset = -1;
  std::vector<std::pair<int, ct::Sector>> preset_sectors;
  int hot_number = -1;
  ct::Sector hot_sector{};
  uint32_t last_record_number = 0;
  uint32_t record_key_words[4] = {};
  int record_vlan = -1;
  bool pop_undecided = false;
  uint32_t pop_undecided_number = 0;
  int split_checks = 0, records_popped = 0, pops_refused = 0, empty_reads = 0;
  std::set<uint32_t> records_compared;
  int records_repeated = 0;
  bool expect_records_drained = false;

  // A host that drains while the scan runs may read a record that the design
  // has queued and the model has not, because the design queues a record
  // before the aging tag write that frees its way. Such a record is compared
  // by its number once the model holds it, and its pop is applied then.
  std::deque<Command> drain_commands;
  Command drain_current;
  int drain_step = 0;
  int drain_polls = 0, drain_polls_nonzero = 0;
  uint32_t drain_shown_peak = 0;
  uint32_t drain_words[16] = {};
  std::vector<std::pair<uint32_t, std::vector<uint32_t>>> drain_unmatched;
  std::deque<uint32_t> pops_ahead;
  int records_read_ahead = 0;
  double record_mark_time = -1;

  // deadline verdicts (counter 16) and late verdicts (counter 22) of each
  // port at the last late_counts mark, and the words read from one snapshot
  uint64_t deadline_mark[4] = {}, late_mark[4] = {};
  uint64_t late_snapshot[8] = {};

  // port restarts
  bool port_down[4] = {false, false, false, false};
  double port_down_at[4] = {0, 0, 0, 0};
  double port_up_at[4] = {0, 0, 0, 0};
  int port_restarts[4] = {0, 0, 0, 0};
  int current_epoch[4] = {-1, -1, -1, -1};
  bool resync[4] = {false, false, false, false};
  bool rx_down[4] = {false, false, false, false};
  double rx_up_at[4] = {0, 0, 0, 0};
  double transmit_reset_at = -1.0;
  bool transmit_reset_high = false;
  size_t bytes_at_transmit_reset[4] = {0, 0, 0, 0};
  double register_reset_at = -1.0;
  size_t bytes_at_register_reset[4] = {0, 0, 0, 0};
  uint64_t counter_slack[4][6] = {};
  int whole_resets = 0;
  double whole_reset_at = -1.0;
  int expected_restarts[4] = {-1, -1, -1, -1};
  std::vector<int> engine_pass_frames;
  std::map<uint32_t, uint32_t> maybe_written;

  // a sector whose write-back a restart met, with the model's copy of it
  int cut_number = -1;
  bool cut_pending = false;
  ct::Sector cut_reference{};

  // OP_AGE results of each set since its last aging tag write, by way
  struct AgeRecord {
    bool present = false, expired = false, model_expired = false;
    int now = 0;
    int64_t cycle = 0;
  };
  std::map<uint32_t, std::map<int, AgeRecord>> aging;
  int age_tag_writes = 0, absent_ages = 0;

  void error(const char* format, ...) {
    errors++;
    if (error_reports++ >= 40) return;
    char text[1024];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("ERROR %s: %s\n", test.c_str(), text);
  }
};

Harness h;

// the tags of a frame as the parser's table of tagged frames tells them apart
const char* const tag_kind_names[7] = {"untagged", "0x8100 VLAN 1-4094", "0x8100 VLAN 0", "0x8100 VLAN 4095",
                                       "0x88A8", "0x88A8 then 0x8100", "0x8100 then 0x8100"};

int tag_kind(const std::vector<uint8_t>& bytes) {
  if (bytes.size() < 18) return 0;
  int first = bytes[12] << 8 | bytes[13], second = bytes[16] << 8 | bytes[17];
  int vlan = (bytes[14] & 0x0F) << 8 | bytes[15];
  if (first == 0x88A8) return second == 0x8100 ? 5 : 4;
  if (first != 0x8100) return 0;
  if (second == 0x8100) return 6;
  return vlan == 0 ? 2 : vlan == 4095 ? 3 : 1;
}

uint32_t crc32(const uint8_t* bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

uint16_t checksum(const uint8_t* bytes, size_t length, uint32_t sum = 0) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(bytes[i]) << 8 | bytes[i + 1];
  if (length & 1) sum += uint32_t(bytes[length - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

void put16(std::vector<uint8_t>& bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value & 0xFFFF);
}

void append_fcs(std::vector<uint8_t>& bytes, bool corrupt) {
  uint32_t fcs = crc32(bytes.data(), bytes.size());
  if (corrupt) fcs ^= 0x00800001;
  for (int i = 0; i < 4; i++) bytes.push_back(uint8_t(fcs >> (8 * i)));
}

bool parse_address(const std::string& text, uint32_t& address) {
  unsigned a, b, c, d;
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &a, &b, &c, &d, &tail) != 4) return false;
  if (a > 255 || b > 255 || c > 255 || d > 255) return false;
  address = a << 24 | b << 16 | c << 8 | d;
  return true;
}

uint32_t name_hash(const std::string& name) {
  uint32_t value = 2166136261u;
  for (char c : name) value = (value ^ uint8_t(c)) * 16777619u;
  return value;
}

void seed_flow(Flow& flow, const std::string& name) {
  uint32_t seed = name_hash(name);
  flow.next_seq[0] = flow.initial_seq[0] = seed * 2654435761u;
  flow.next_seq[1] = flow.initial_seq[1] = seed * 40503u + 0x9E3779B9u;
}

ct::u128 flow_mkey(const Flow& flow, int link, int& side) {
  ct::u128 key = ct::make_key(flow.source_address, flow.source_port, flow.destination_address,
                              flow.destination_port, 6, link, std::max(flow.vlan, 0), h.settings, side);
  return ct::mix(key, ct::key_width(h.settings));
}

// collide_b and collide_c keep collide_a's addresses and take the first source
// ports whose mixed keys agree with collide_a in bits 14:0
void resolve_shadow(const std::string& name, int link);
void resolve_bank(const std::string& name, int link);
void resolve_span(const std::string& name, int link);

void resolve_collision(const std::string& name, int link) {
  Flow& flow = h.flows[name];
  if (flow.resolved) return;
  if (name.rfind("shadow_", 0) == 0) {
    resolve_shadow(name, link);
    return;
  }
  if (name.rfind("bank_", 0) == 0) {
    resolve_bank(name, link);
    return;
  }
  if (name.rfind("span_", 0) == 0) {
    resolve_span(name, link);
    return;
  }
  flow.link = link;
  if (name == "collide_a") {
    flow.resolved = true;
    return;
  }
  if (!h.flows.count("collide_a")) {
    h.error("%s used before collide_a", name.c_str());
    flow.resolved = true;
    return;
  }
  resolve_collision("collide_a", link);
  const Flow& anchor = h.flows["collide_a"];
  int side;
  uint32_t set = ct::set_of(flow_mkey(anchor, anchor.link, side));
  std::set<uint16_t> taken;
  for (const auto& entry : h.flows)
    if (entry.first.rfind("collide_", 0) == 0 && entry.second.resolved)
      taken.insert(entry.second.source_port);
  Flow candidate = anchor;
  for (uint32_t offset = 0; offset < 256; offset++) {
    candidate.source_address = anchor.source_address + offset;
    for (uint32_t port = offset ? 1024 : uint32_t(anchor.source_port) + 1; port < 65536; port++) {
      candidate.source_port = uint16_t(port);
      if (!offset && taken.count(candidate.source_port)) continue;
      if (ct::set_of(flow_mkey(candidate, link, side)) != set) continue;
      if (offset) {
        bool used = false;
        for (const auto& entry : h.flows)
          if (entry.second.resolved && entry.second.source_address == candidate.source_address &&
              entry.second.source_port == candidate.source_port)
            used = true;
        if (used) continue;
      }
      flow.source_address = candidate.source_address;
      flow.source_port = candidate.source_port;
      flow.destination_address = candidate.destination_address;
      flow.destination_port = candidate.destination_port;
      flow.vlan = anchor.vlan;
      flow.resolved = true;
      std::printf("%s: %s is %08x port %u, set %04x\n", h.test.c_str(), name.c_str(), candidate.source_address,
                  port, set);
      return;
    }
  }
  h.error("no source port gives %s the set of collide_a", name.c_str());
  flow.resolved = true;
}

// shadow_X shares flow X's hot index (mixed key bits 11:0) on the same link, so the
// two evict each other from the hot tier while living in different cold sets
void resolve_shadow(const std::string& name, int link) {
  Flow& flow = h.flows[name];
  flow.resolved = true;
  std::string base = name.substr(7);
  if (!h.flows.count(base) || !h.flows[base].resolved) {
    h.error("%s used before %s", name.c_str(), base.c_str());
    return;
  }
  const Flow& anchor = h.flows[base];
  int side;
  ct::u128 anchor_key = flow_mkey(anchor, link, side);
  Flow candidate = anchor;
  candidate.source_address = anchor.source_address ^ 0x00800000;
  for (uint32_t port = 1024; port < 65536; port++) {
    candidate.source_port = uint16_t(port);
    ct::u128 key = flow_mkey(candidate, link, side);
    if ((key & 0xFFF) != (anchor_key & 0xFFF) || ct::set_of(key) == ct::set_of(anchor_key)) continue;
    flow.vlan = anchor.vlan;
    flow.source_address = candidate.source_address;
    flow.source_port = candidate.source_port;
    flow.destination_address = candidate.destination_address;
    flow.destination_port = candidate.destination_port;
    return;
  }
  h.error("no shadow found for %s", base.c_str());
}

// bank_X lies in flow X's bank (mixed key bits 1:0) but on another hot entry, on
// the link of its own first frame, so its operations pass between X's in one pipeline
void resolve_bank(const std::string& name, int link) {
  Flow& flow = h.flows[name];
  flow.resolved = true;
  flow.link = link;
  std::string base = name.substr(5);
  if (!h.flows.count(base) || !h.flows[base].resolved || h.flows[base].first_link < 0) {
    h.error("%s used before %s", name.c_str(), base.c_str());
    return;
  }
  const Flow& anchor = h.flows[base];
  int side;
  ct::u128 anchor_key = flow_mkey(anchor, anchor.first_link, side);
  Flow candidate = anchor;
  candidate.source_address = anchor.source_address ^ 0x00400000;
  for (uint32_t port = 1024; port < 65536; port++) {
    candidate.source_port = uint16_t(port);
    ct::u128 key = flow_mkey(candidate, link, side);
    if ((key & 3) != (anchor_key & 3) || (key & 0xFFF) == (anchor_key & 0xFFF)) continue;
    flow.vlan = anchor.vlan;
    flow.source_address = candidate.source_address;
    flow.source_port = candidate.source_port;
    flow.destination_address = candidate.destination_address;
    flow.destination_port = candidate.destination_port;
    std::printf("%s: %s is %08x port %u, bank %d, entry %03x\n", h.test.c_str(), name.c_str(),
                candidate.source_address, port, int(key & 3), int(key & 0xFFF) >> 2);
    return;
  }
  h.error("no flow found in the bank of %s", base.c_str());
}

// span_X flows fill the ways of a run of sets that begins at the set of the
// first span flow of the link, four to a set, so that one short pass of the
// aging scan reaches every one of them
constexpr uint32_t span_sets = 72;
std::map<int, uint32_t> span_base;
std::map<uint32_t, int> span_ways;
uint32_t span_cursor = 0;

void resolve_span(const std::string& name, int link) {
  Flow& flow = h.flows[name];
  flow.resolved = true;
  flow.link = link;
  Flow candidate = flow;
  candidate.source_address = 0x0A020001;
  candidate.destination_address = 0x0A030001;
  candidate.destination_port = 502;
  for (; span_cursor < 256u * 64512u; span_cursor++) {
    candidate.source_address = 0x0A020001 + span_cursor / 64512;
    candidate.source_port = uint16_t(1024 + span_cursor % 64512);
    int side;
    uint32_t set = ct::set_of(flow_mkey(candidate, link, side));
    if (!span_base.count(link)) span_base[link] = set;
    if (((set - span_base[link]) & 0x7FFF) >= span_sets || span_ways[set] >= ct::WAYS) continue;
    span_ways[set]++;
    span_cursor++;
    flow.source_address = candidate.source_address;
    flow.source_port = candidate.source_port;
    flow.destination_address = candidate.destination_address;
    flow.destination_port = candidate.destination_port;
    if (h.verbose)
      std::printf("%s: %s is %08x port %u, set %04x\n", h.test.c_str(), name.c_str(), candidate.source_address,
                  candidate.source_port, set);
    return;
  }
  h.error("no free way left in the span of sets for %s", name.c_str());
}

// flows of the substituted families come into being at their first use
bool known_flow(const std::string& name, int line) {
  if (h.flows.count(name)) return true;
  if (name.rfind("collide_", 0) != 0 && name.rfind("shadow_", 0) != 0 && name.rfind("bank_", 0) != 0 &&
      name.rfind("span_", 0) != 0) {
    h.error("line %d: unknown flow %s", line, name.c_str());
    return false;
  }
  Flow flow;
  flow.source_address = 0x0A000001;
  flow.destination_address = 0x0A010001;
  flow.source_port = 40000;
  flow.destination_port = 502;
  flow.resolved = false;
  seed_flow(flow, name);
  h.flows[name] = flow;
  return true;
}

uint8_t parse_flags(const std::string& text, bool& ok) {
  uint8_t flags = 0;
  ok = true;
  for (char c : text) {
    switch (c) {
      case 'F': flags |= 1 << ct::FLAG_FIN; break;
      case 'S': flags |= 1 << ct::FLAG_SYN; break;
      case 'R': flags |= 1 << ct::FLAG_RST; break;
      case 'P': flags |= 1 << ct::FLAG_PSH; break;
      case 'A': flags |= 1 << ct::FLAG_ACK; break;
      case 'U': flags |= 1 << ct::FLAG_URG; break;
      case 'E': flags |= 1 << ct::FLAG_ECE; break;
      case 'C': flags |= 1 << ct::FLAG_CWR; break;
      case '-': break;
      default: ok = false;
    }
  }
  return flags;
}

int64_t parse_number(const std::string& text, bool& ok);
uint32_t parse_hex(const std::string& text, bool& ok);

bool build_tcp_frame(const std::vector<std::string>& words, size_t first, int port, bool corrupt,
                     int line, Frame& frame) {
  std::string flow_name = words[first];
  bool reverse = !flow_name.empty() && flow_name[0] == '~';
  if (reverse) flow_name = flow_name.substr(1);
  if (!known_flow(flow_name, line)) return false;
  resolve_collision(flow_name, port >> 1);
  Flow& flow = h.flows[flow_name];
  if (flow.first_link < 0) flow.first_link = port >> 1;
  flow.framed = true;
  int direction = reverse ? 1 : 0;

  bool ok;
  if (first + 1 >= words.size()) {
    h.error("line %d: frame without flags", line);
    return false;
  }
  uint8_t flags = parse_flags(words[first + 1], ok);
  if (!ok) {
    h.error("line %d: bad flags %s", line, words[first + 1].c_str());
    return false;
  }

  bool has_seq = false, has_ack = false;
  uint32_t seq = 0, ack = 0, window = 65535;
  int payload = 0, wscale = -1, size = -1;
  int vlan = flow.vlan, inner = -1, priority = 0;
  uint32_t tpid = 0x8100, ethertype = 0x0800;
  frame.gap = 12;
  for (size_t i = first + 2; i < words.size(); i++) {
    size_t equal = words[i].find('=');
    if (equal == std::string::npos) {
      h.error("line %d: field %s", line, words[i].c_str());
      return false;
    }
    std::string key = words[i].substr(0, equal);
    std::string text = words[i].substr(equal + 1);
    uint64_t value = std::strtoull(text.c_str(), nullptr, 0);
    bool value_ok = true;
    if (key == "vlan" && text == "none") {
      vlan = -1;
    } else if (key == "vlan" || key == "inner") {
      int number = int(parse_number(text, value_ok));
      value_ok = value_ok && number >= 0 && number < 4096;
      (key == "vlan" ? vlan : inner) = number;
    } else if (key == "pcp" || key == "dei") {
      int number = int(parse_number(text, value_ok));
      value_ok = value_ok && number >= 0 && number < (key == "pcp" ? 8 : 2);
      priority |= key == "pcp" ? number << 13 : number << 12;
    } else if (key == "tpid" || key == "type") {
      (key == "tpid" ? tpid : ethertype) = parse_hex(text, value_ok);
      value_ok = value_ok && (key == "tpid" ? tpid : ethertype) <= 0xFFFF;
    } else if (key == "seq") has_seq = true, seq = uint32_t(value);
    else if (key == "ack") has_ack = true, ack = uint32_t(value);
    else if (key == "win") window = uint32_t(value);
    else if (key == "len") payload = int(value);
    else if (key == "wscale") wscale = int(value);
    else if (key == "gap") frame.gap = int(value);
    else if (key == "size") size = int(value);
    else {
      h.error("line %d: field %s", line, key.c_str());
      return false;
    }
    if (!value_ok) {
      h.error("line %d: field %s", line, words[i].c_str());
      return false;
    }
  }
  if ((inner >= 0 || tpid != 0x8100 || priority) && vlan < 0) {
    h.error("line %d: inner=, tpid=, pcp= or dei= on an untagged frame", line);
    return false;
  }
  if (!has_seq) seq = flow.next_seq[direction];
  if (!has_ack) ack = (flags >> ct::FLAG_ACK) & 1 ? flow.next_seq[1 - direction] : 0;
  frame.flow = &flow;
  frame.direction = direction;
  frame.ack_at_send = h.acks_delivered && !has_ack && ((flags >> ct::FLAG_ACK) & 1);

  uint32_t source_address = reverse ? flow.destination_address : flow.source_address;
  uint32_t destination_address = reverse ? flow.source_address : flow.destination_address;
  uint16_t source_port = reverse ? flow.destination_port : flow.source_port;
  uint16_t destination_port = reverse ? flow.source_port : flow.destination_port;

  std::vector<uint8_t> tcp;
  put16(tcp, source_port);
  put16(tcp, destination_port);
  put32(tcp, seq);
  put32(tcp, ack);
  int header_words = wscale >= 0 ? 6 : 5;
  tcp.push_back(uint8_t(header_words << 4));
  tcp.push_back(flags);
  put16(tcp, window & 0xFFFF);
  put16(tcp, 0);
  put16(tcp, 0);
  if (wscale >= 0) {
    tcp.push_back(1);
    tcp.push_back(3);
    tcp.push_back(3);
    tcp.push_back(uint8_t(wscale));
  }
  for (int i = 0; i < payload; i++) tcp.push_back(uint8_t(i * 7 + line));

  std::vector<uint8_t> pseudo;
  put32(pseudo, source_address);
  put32(pseudo, destination_address);
  put16(pseudo, 6);
  put16(pseudo, uint32_t(tcp.size()));
  pseudo.insert(pseudo.end(), tcp.begin(), tcp.end());
  uint16_t tcp_sum = checksum(pseudo.data(), pseudo.size());
  tcp[16] = uint8_t(tcp_sum >> 8);
  tcp[17] = uint8_t(tcp_sum);

  std::vector<uint8_t> ip;
  ip.push_back(0x45);
  ip.push_back(0);
  put16(ip, uint32_t(20 + tcp.size()));
  put16(ip, flow.ip_id++);
  put16(ip, 0x4000);
  ip.push_back(64);
  ip.push_back(6);
  put16(ip, 0);
  put32(ip, source_address);
  put32(ip, destination_address);
  uint16_t ip_sum = checksum(ip.data(), 20);
  ip[10] = uint8_t(ip_sum >> 8);
  ip[11] = uint8_t(ip_sum);

  std::vector<uint8_t>& bytes = frame.bytes;
  int partner = port ^ 1;
  for (int i = 0; i < 6; i++) bytes.push_back(i == 5 ? uint8_t(0x10 + partner) : i == 0 ? 0x02 : 0);
  for (int i = 0; i < 6; i++) bytes.push_back(i == 5 ? uint8_t(0x10 + port) : i == 0 ? 0x02 : 0);
  if (vlan >= 0) {
    put16(bytes, tpid);
    put16(bytes, uint32_t(priority | vlan));
  }
  if (inner >= 0) {
    put16(bytes, 0x8100);
    put16(bytes, uint32_t(inner));
  }
  put16(bytes, ethertype);
  frame.ip_offset = int(bytes.size());
  bytes.insert(bytes.end(), ip.begin(), ip.end());
  bytes.insert(bytes.end(), tcp.begin(), tcp.end());
  if (size < 0) {
    while (bytes.size() < 60) bytes.push_back(0);
  } else {
    if (size < 4) size = 4;
    bytes.resize(size_t(size - 4), 0);
  }
  append_fcs(bytes, corrupt);

  // a frame of class 1 never reaches its context, so the flow's numbers stay
  bool keyed = inner < 0 && (vlan < 0 || tpid == 0x8100) && ethertype == 0x0800;
  if (!corrupt && keyed) {
    uint32_t length = uint32_t(payload) + ((flags >> ct::FLAG_SYN) & 1) + (flags & 1);
    flow.next_seq[direction] = seq + length;
    frame.seq_end = seq + length;
    frame.advances = length > 0;
  }
  return true;
}

// the acknowledgement stays one segment behind the other side's delivered data,
// because a segment that left on a deadline or miss-full verdict may not yet be
// in its context
void set_ack_at_send(Frame& frame) {
  const Flow& flow = *frame.flow;
  int peer = 1 - frame.direction;
  uint32_t ack = flow.delivered_count[peer] >= 2   ? flow.delivered_before[peer]
                 : flow.delivered_count[peer] == 1 ? flow.delivered_last[peer]
                                                   : flow.initial_seq[peer];
  std::vector<uint8_t>& bytes = frame.bytes;
  const size_t ip = size_t(frame.ip_offset), tcp = ip + 20;
  size_t tcp_length = (size_t(bytes[ip + 2]) << 8 | bytes[ip + 3]) - 20;
  bytes[tcp + 8] = uint8_t(ack >> 24);
  bytes[tcp + 9] = uint8_t(ack >> 16);
  bytes[tcp + 10] = uint8_t(ack >> 8);
  bytes[tcp + 11] = uint8_t(ack);
  bytes[tcp + 16] = 0;
  bytes[tcp + 17] = 0;

  std::vector<uint8_t> pseudo(bytes.begin() + long(ip) + 12, bytes.begin() + long(tcp));
  put16(pseudo, 6);
  put16(pseudo, uint32_t(tcp_length));
  pseudo.insert(pseudo.end(), bytes.begin() + tcp, bytes.begin() + tcp + tcp_length);
  uint16_t sum = checksum(pseudo.data(), pseudo.size());
  bytes[tcp + 16] = uint8_t(sum >> 8);
  bytes[tcp + 17] = uint8_t(sum);

  bytes.resize(bytes.size() - 4);
  append_fcs(bytes, false);
}

void note_delivered(const Frame& frame) {
  if (!frame.flow || !frame.advances) return;
  Flow& flow = *frame.flow;
  int side = frame.direction;
  if (flow.delivered_count[side] == 0) {
    flow.delivered_before[side] = flow.delivered_last[side] = frame.seq_end;
    flow.delivered_count[side] = 1;
    return;
  }
  if (int32_t(frame.seq_end - flow.delivered_last[side]) <= 0) return;
  flow.delivered_before[side] = flow.delivered_last[side];
  flow.delivered_last[side] = frame.seq_end;
  flow.delivered_count[side]++;
}

std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

int64_t parse_number(const std::string& text, bool& ok) {
  char* end;
  long long value = std::strtoll(text.c_str(), &end, 0);
  ok = *end == 0 && !text.empty();
  return value;
}

uint32_t parse_hex(const std::string& text, bool& ok) {
  char* end;
  unsigned long value = std::strtoul(text.c_str(), &end, 16);
  ok = ok && *end == 0 && !text.empty() && value <= 0xFFFFFFFFul;
  return uint32_t(value);
}

// host_read ADDR expect=HEX [mask=HEX], host_poll ADDR [mask=HEX] value=HEX limit_us=N
bool parse_host_check(const std::vector<std::string>& words, Command& command) {
  bool ok = true, has_value = false, has_limit = false;
  bool poll = words[0] == "host_poll";
  command.kind = poll ? HOST_POLL : HOST_READ;
  command.address = parse_hex(words[1], ok);
  for (size_t i = 2; i < words.size(); i++) {
    size_t equal = words[i].find('=');
    if (equal == std::string::npos) return false;
    std::string key = words[i].substr(0, equal), text = words[i].substr(equal + 1);
    if (key == "mask") {
      command.mask = parse_hex(text, ok);
    } else if (key == (poll ? "value" : "expect") || (!poll && key == "above")) {
      command.expect = parse_hex(text, ok);
      command.above = key == "above";
      has_value = true;
    } else if (poll && key == "limit_us") {
      command.port = int(parse_number(text, has_limit));
      has_limit = has_limit && command.port > 0;
    } else {
      return false;
    }
  }
  command.checked = !poll;
  command.data = command.mask;
  command.value = command.expect;
  if (command.expect & ~command.mask) return false;
  return ok && has_value && (has_limit || !poll);
}

// resets, supervision and the host port cut short
int link_letter(const std::string& word, bool& ok) {
  ok = ok && (word == "A" || word == "B");
  return word == "B" ? 1 : 0;
}

bool parse_supervision(const std::vector<std::string>& words, Command& command, bool& ok) {
  static const char* faults[] = {"sdram_stall", "rxc0", "rxc1", "rxc2", "rxc3", "ctx_stop"};
  static const char* counts[] = {"relay_a", "relay_b", "engine_restart"};
  const std::string& verb = words[0];
  if (verb == "restarts" && words.size() == 3) {
    int port = int(parse_number(words[1], ok));
    int count = int(parse_number(words[2], ok));
    ok = ok && port >= 0 && port < 4 && count >= 0;
    if (ok) h.expected_restarts[port] = count;
    command.kind = WAIT;
    command.value = 0;
  } else if (verb == "expect_engine_pass" && words.size() == 1) {
    ok = !h.frames.empty();
    if (ok) h.engine_pass_frames.push_back(int(h.frames.size() - 1));
    command.kind = WAIT;
    command.value = 0;
  } else if ((verb == "service" || verb == "probe") && words.size() == 3) {
    command.kind = SERVICE;
    command.port = link_letter(words[1], ok) + (verb == "probe" ? 2 : 0);
    command.value = parse_number(words[2], ok);
  } else if (verb == "expect_engine_fault" && words.size() == 1) {
    h.fault_expected = true;
    command.kind = WAIT;
    command.value = 0;
  } else if (verb == "relays" && (words.size() == 2 || words.size() == 3)) {
    command.kind = RELAYS;
    ok = words[1] == "on" || words[1] == "off";
    command.value = words[1] == "on" ? 1 : 0;
    if (words.size() == 3) command.value = std::max<int64_t>(2, parse_number(words[2], ok));
  } else if (verb == "fault" && words.size() == 2) {
    command.kind = FAULT;
    command.port = -1;
    for (int index = 0; index < 6; index++)
      if (words[1] == faults[index]) command.port = index;
    ok = command.port >= 0;
    if (command.port == 0) h.fault_expected = true;
  } else if (verb == "ctx_stop" && words.size() == 2) {
    command.kind = CONTEXT_CLOCK_STOP;
    command.value = parse_number(words[1], ok);
  } else if (verb == "heartbeat_stop" && words.size() == 3) {
    command.kind = HEARTBEAT_STOP;
    command.port = link_letter(words[1], ok);
    command.value = parse_number(words[2], ok);
  } else if (verb == "expect_count" && words.size() == 3) {
    command.kind = EXPECT_COUNT;
    command.port = -1;
    for (int index = 0; index < 3; index++)
      if (words[1] == counts[index]) command.port = index;
    command.value = parse_number(words[2], ok);
    ok = ok && command.port >= 0;
  } else if ((verb == "board_reset" || verb == "pll_loss") && words.size() == 2) {
    command.kind = verb == "board_reset" ? BOARD_RESET : LOCK_LOSS;
    command.value = parse_number(words[1], ok);
  } else if (verb == "host_cut" && (words.size() == 4 || words.size() == 5)) {
    command.kind = HOST_CUT;
    ok = words[1] == "write" || words[1] == "read";
    command.port = words[1] == "write" ? 1 : 0;
    command.address = uint32_t(std::strtoul(words[2].c_str(), nullptr, 16));
    command.value = parse_number(words[3], ok);
    if (words.size() == 5) command.data = uint32_t(std::strtoul(words[4].c_str(), nullptr, 16));
    ok = ok && command.value >= 0 && command.value <= 30 && (command.port == 1) == (words.size() == 5);
  } else if (verb == "port_reset" && words.size() == 3) {
    command.kind = PATH_RESET;
    command.port = int(parse_number(words[1], ok));
    command.value = parse_number(words[2], ok);
    ok = ok && command.port >= 0 && command.port < 4 && command.value > 0;
  } else if (verb == "osc_stop" && words.size() == 2) {
    command.kind = OSCILLATOR_STOP;
    command.value = parse_number(words[1], ok);
    ok = ok && command.value > 0;
  } else if (verb == "intake_deadline" && words.size() == 1) {
    h.intake_deadline = true;
    command.kind = WAIT;
    command.value = 0;
  } else if (verb == "background" && words.size() == 3 && (words[1] == "sdram_hold" || words[1] == "sdram_stall")) {
    command.kind = BACKGROUND;
    command.port = words[1] == "sdram_hold" ? 0 : 1;
    command.value = parse_number(words[2], ok);
    if (command.port == 1) h.fault_expected = true;
  } else {
    return false;
  }
  return true;
}

// AGE_POSITION that starts the scan a number of sets before a flow's set, on
// the link of the flow's first frame
bool age_position_of(const std::string& name, int64_t before, int line, uint32_t& position) {
  auto found = h.flows.find(name);
  if (found == h.flows.end() || found->second.first_link < 0) {
    h.error("line %d: age_position names %s before its first frame", line, name.c_str());
    return false;
  }
  int side;
  uint32_t set = ct::set_of(flow_mkey(found->second, found->second.first_link, side));
  position = uint32_t(int64_t(set) - before) & 0x7FFF;
  std::printf("%s: line %d moves the aging scan to set %04x, %lld sets before %s\n", h.test.c_str(), line,
              position, (long long)before, name.c_str());
  return true;
}

bool load_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    h.error("cannot open %s", path.c_str());
    return false;
  }
  std::vector<std::pair<int, std::string>> lines;
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    number++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text = text.substr(0, hash);
    lines.push_back({number, text});
  }

  // repeat blocks expand in place
  struct Loop {
    size_t start;
    int count, remaining;
  };
  std::vector<Loop> loops;
  size_t steps = 0;
  for (size_t index = 0; index < lines.size(); index++) {
    if (++steps > 2000000) {
      h.error("case expands past two million lines");
      return false;
    }
    int line = lines[index].first;
    // % in a repeated line is the number of the pass, from 0
    std::string text = lines[index].second;
    for (size_t at = text.find('%'); at != std::string::npos && !loops.empty(); at = text.find('%', at)) {
      std::string pass = std::to_string(loops.back().count - loops.back().remaining);
      text.replace(at, 1, pass);
      at += pass.size();
    }
    std::vector<std::string> words = split(text);
    if (words.empty()) continue;
    const std::string& verb = words[0];
    bool ok = true;
    Command command;
    command.line = line;

    if (verb == "repeat" && words.size() == 2) {
      int count = int(parse_number(words[1], ok));
      if (!ok || count < 1) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      loops.push_back({index, count, count});
      continue;
    }
    if (verb == "end" && words.size() == 1) {
      if (loops.empty()) {
        h.error("line %d: end without repeat", line);
        return false;
      }
      if (--loops.back().remaining > 0) index = loops.back().start;
      else loops.pop_back();
      continue;
    }

    if (verb == "flow" && (words.size() == 6 || (words.size() == 7 && words[6].rfind("vlan=", 0) == 0))) {
      Flow flow;
      bool address_ok = parse_address(words[2], flow.source_address) &&
                        parse_address(words[4], flow.destination_address);
      bool port_ok1, port_ok2;
      flow.source_port = uint16_t(parse_number(words[3], port_ok1));
      flow.destination_port = uint16_t(parse_number(words[5], port_ok2));
      ok = address_ok && port_ok1 && port_ok2;
      seed_flow(flow, words[1]);
      flow.resolved = words[1].rfind("collide_", 0) != 0;
      if (words.size() == 7) {
        bool vlan_ok;
        flow.vlan = int(parse_number(words[6].substr(5), vlan_ok));
        ok = ok && vlan_ok && flow.vlan >= 0 && flow.vlan < 4096;
      }
      if (ok && !h.flows.count(words[1])) h.flows[words[1]] = flow;
      if (!ok) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      continue;
    }

    if ((verb == "frame" || verb == "badfcs") && words.size() >= 4) {
      Frame frame;
      frame.port = int(parse_number(words[1], ok));
      if (!ok || frame.port < 0 || frame.port > 3) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      frame.line = line;
      if (!build_tcp_frame(words, 2, frame.port, verb == "badfcs", line, frame)) return false;
      bool tagged = frame.bytes.size() >= 14 && frame.bytes[12] == 0x81 && frame.bytes[13] == 0x00;
      size_t limit = tagged ? 1522 : 1518;
      frame.bad = verb == "badfcs" ? 1 : frame.bytes.size() < 64 ? 2 : frame.bytes.size() > limit ? 3 : 0;
      h.frames.push_back(frame);
      command.kind = QUEUE;
      command.port = frame.port;
      command.frame = int(h.frames.size() - 1);
      h.commands.push_back(command);
      continue;
    }

    if (verb == "raw" && words.size() >= 3) {
      Frame frame;
      frame.port = int(parse_number(words[1], ok));
      if (!ok || frame.port < 0 || frame.port > 3) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      frame.line = line;
      std::string digits;
      for (size_t i = 2; i < words.size(); i++) {
        if (words[i].rfind("gap=", 0) == 0) {
          frame.gap = int(std::strtol(words[i].c_str() + 4, nullptr, 0));
          continue;
        }
        digits += words[i];
      }
      if (digits.size() % 2) ok = false;
      for (size_t i = 0; ok && i < digits.size(); i += 2) {
        if (!std::isxdigit(uint8_t(digits[i])) || !std::isxdigit(uint8_t(digits[i + 1]))) ok = false;
        else frame.bytes.push_back(uint8_t(std::stoul(digits.substr(i, 2), nullptr, 16)));
      }
      if (!ok) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      append_fcs(frame.bytes, false);
      bool tagged = frame.bytes.size() >= 14 && frame.bytes[12] == 0x81 && frame.bytes[13] == 0x00;
      frame.bad = frame.bytes.size() < 64 ? 2 : frame.bytes.size() > (tagged ? 1522u : 1518u) ? 3 : 0;
      h.frames.push_back(frame);
      command.kind = QUEUE;
      command.port = frame.port;
      command.frame = int(h.frames.size() - 1);
      h.commands.push_back(command);
      continue;
    }

    // the sixteen words of the head record, each compared with the model's queue
    if (verb == "record_read" && (words.size() == 1 || (words.size() == 2 && words[1].rfind("vlan=", 0) == 0))) {
      int vlan = -1;
      if (words.size() == 2) vlan = int(parse_number(words[1].substr(5), ok));
      if (!ok || vlan >= 4096) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
      for (int word = 0; word < 16; word++) {
        command.kind = HOST_READ;
        command.address = 0x001120 + 4 * uint32_t(word);
        command.record_vlan = word == 3 ? vlan : -1;
        h.commands.push_back(command);
      }
      continue;
    }

    if (verb == "preset" && words.size() >= 3) {
      Preset preset;
      preset.line = line;
      preset.port = int(parse_number(words[2], ok));
      ok = ok && preset.port >= 0 && preset.port < 4 && known_flow(words[1], line);
      if (ok && h.flows[words[1]].framed) {
        h.error("line %d: preset of %s after its first frame", line, words[1].c_str());
        return false;
      }
      for (size_t i = 3; ok && i < words.size(); i++) {
        size_t equal = words[i].find('=');
        std::string key = equal == std::string::npos ? "" : words[i].substr(0, equal);
        uint64_t value = equal == std::string::npos ? 0 : std::strtoull(words[i].c_str() + equal + 1, nullptr, 0);
        if (key == "packets" && value < (uint64_t(1) << 32)) preset.counts.packets = value;
        else if (key == "bytes" && value < (uint64_t(1) << 40)) preset.counts.bytes = value;
        else if (key == "yellow" && value < (uint64_t(1) << 16)) preset.counts.yellow = value;
        else if (key == "red" && value < (uint64_t(1) << 16)) preset.counts.red = value;
        else if (key == "total_packets") preset.moved.packets = value;
        else if (key == "total_bytes") preset.moved.bytes = value;
        else if (key == "total_yellow") preset.moved.yellow = value;
        else if (key == "total_red") preset.moved.red = value;
        else if (key == "idle" && value < (uint64_t(1) << 16)) preset.idle = uint32_t(value);
        else if (key == "in_use" && value < 2) preset.in_use = value != 0;
        else ok = false;
      }
      if (ok) {
        resolve_collision(words[1], preset.port >> 1);
        Flow& flow = h.flows[words[1]];
        if (flow.first_link < 0) flow.first_link = preset.port >> 1;
        int side;
        preset.mkey = flow_mkey(flow, preset.port >> 1, side);
        h.presets.push_back(preset);
        command.kind = PRESET;
        command.value = int64_t(h.presets.size() - 1);
      }
    } else if (verb == "record_pop" && words.size() == 1) {
      command.kind = HOST_WRITE;
      command.address = 0x001118;
      command.record_pop = true;
    } else if (verb == "record_drain" && words.size() <= 2) {
      command.kind = HOST_READ;
      command.address = 0x001110;
      command.drain = 1;
      command.value = 256;
      if (words.size() == 2) {
        ok = words[1].rfind("limit=", 0) == 0;
        if (ok) command.value = parse_number(words[1].substr(6), ok);
        ok = ok && command.value >= 1 && command.value <= 256;
      }
    } else if (verb == "expect_records_drained" && words.size() == 1) {
      h.expect_records_drained = true;
      continue;
    } else if (verb == "wait_from_mark" && words.size() == 2) {
      command.kind = WAIT;
      command.value = parse_number(words[1], ok);
      command.from_mark = true;
    } else if (verb == "wait" && words.size() == 2) {
      command.kind = WAIT;
      command.value = parse_number(words[1], ok);
    } else if (verb == "wait" && words.size() == 3 && words[2].rfind("step=", 0) == 0) {
      // a wait that grows by one step for each phase of the run
      command.kind = WAIT;
      command.value = parse_number(words[1], ok) + h.phase * parse_number(words[2].substr(5), ok);
    } else if (verb == "phases" && words.size() == 2) {
      h.phases = int(parse_number(words[1], ok));
      ok = ok && h.phases > 0;
      if (ok) continue;
    } else if (verb == "flush" && words.size() == 1) {
      command.kind = FLUSH;
    } else if (verb == "host_write" && words.size() == 3) {
      command.kind = HOST_WRITE;
      command.address = uint32_t(std::strtoul(words[1].c_str(), nullptr, 16));
      command.data = uint32_t(std::strtoul(words[2].c_str(), nullptr, 16));
    } else if (verb == "host_write" && words.size() == 4 && words[3] == "refused") {
      command.kind = HOST_WRITE;
      command.address = uint32_t(std::strtoul(words[1].c_str(), nullptr, 16));
      command.data = uint32_t(std::strtoul(words[2].c_str(), nullptr, 16));
      command.refused = true;
    } else if (verb == "host_read" && words.size() == 2) {
      command.kind = HOST_READ;
      command.address = uint32_t(std::strtoul(words[1].c_str(), nullptr, 16));
    } else if ((verb == "host_read" || verb == "host_poll") && words.size() >= 3) {
      ok = parse_host_check(words, command);
    } else if ((verb == "phy_preset" || verb == "phy_check") && words.size() == 4) {
      command.kind = verb == "phy_preset" ? PHY_SET : PHY_CHECK;
      command.port = int(parse_number(words[1], ok));
      bool register_ok;
      command.address = uint32_t(parse_number(words[2], register_ok));
      command.data = uint32_t(parse_hex(words[3], ok));
      ok = ok && register_ok && command.port >= 0 && command.port < 4 && command.address < 32 &&
           command.data <= 0xFFFF;
    } else if (verb == "phy_silent" && words.size() == 3) {
      command.kind = PHY_SET;
      command.value = 1;
      bool level_ok;
      command.port = int(parse_number(words[1], ok));
      command.data = uint32_t(parse_number(words[2], level_ok));
      ok = ok && level_ok && command.port >= 0 && command.port < 4 && command.data <= 1;
    } else if (verb == "irq" && words.size() == 2 && (words[1] == "0" || words[1] == "1")) {
      command.kind = IRQ_LEVEL;
      command.value = words[1] == "1";
    } else if (verb == "needs" && words.size() == 2) {
      if (words[1] == "aging") h.needs_aging = true;
      else if (words[1] == "meter") h.needs_meter = true;
      else if (words[1] == "buffer_answers") h.needs_buffer_answers = true;
      else if (words[1] == "move_write_back") h.needs_move_write_back = true;
      else if (words[1] == "move_buffer_read") h.needs_move_buffer_read = true;
      else ok = false;
      if (ok) continue;
    } else if (verb == "age_position" && (words.size() == 2 || words.size() == 3)) {
      command.kind = HOST_WRITE;
      command.address = 0x088;
      int64_t before = words.size() == 3 ? parse_number(words[2], ok) : 0;
      if (ok && !age_position_of(words[1], before, line, command.data)) return false;
      if (ok) {
        int side;
        const Flow& flow = h.flows[words[1]];
        ct::u128 mkey = flow_mkey(flow, flow.first_link, side);
        for (size_t index = 0; index < h.presets.size(); index++)
          if ((h.presets[index].idle > 0 || !h.presets[index].in_use) && h.presets[index].mkey == mkey)
          command.aged_preset = int(index);
      }
    } else if (verb == "miss_limit" && words.size() == 2) {
      h.miss_limit = double(parse_number(words[1], ok));
      ok = ok && h.miss_limit > 0;
      if (ok) continue;
    } else if (verb == "late_counts" && words.size() == 2 && (words[1] == "mark" || words[1] == "check")) {
      // one snapshot, then both words of counters 16 and 22 of every port
      command.kind = HOST_WRITE;
      command.address = 0x080;
      command.data = 1;
      h.commands.push_back(command);
      command.kind = WAIT;
      command.value = 2000;
      h.commands.push_back(command);
      command.kind = HOST_READ;
      command.data = 0;
      for (int word = 0; word < 16; word++) {
        int port = word / 4, counter = word & 2 ? 22 : 16;
        command.address = 0x100 + 0x100 * uint32_t(port) + 8 * uint32_t(counter) + 4 * uint32_t(word & 1);
        command.late_word = word + (words[1] == "check" ? 16 : 0);
        h.commands.push_back(command);
      }
      continue;
    } else if (verb == "counters" && words.size() == 1) {
      command.kind = COUNTERS;
    } else if (verb == "restart" && (words.size() == 1 || words.size() == 2)) {
      command.kind = ENGINE_RESTART;
      command.value = 640;
      if (words.size() == 2) {
        if (words[1].rfind("ns=", 0) == 0) command.value = parse_number(words[1].substr(3), ok);
        else ok = false;
      }
    } else if (verb == "restart_in_write" && (words.size() == 2 || words.size() == 3)) {
      command.kind = RESTART_IN_WRITE;
      command.port = int(parse_number(words[1], ok));
      ok = ok && command.port >= 0 && command.port < 16;
      command.value = 640;
      if (words.size() == 3) {
        if (words[2].rfind("ns=", 0) == 0) command.value = parse_number(words[2].substr(3), ok);
        else ok = false;
      }
    } else if (verb == "acks" && words.size() == 2) {
      if (words[1] == "delivered") h.acks_delivered = true;
      else if (words[1] == "queued") h.acks_delivered = false;
      else ok = false;
      if (ok) continue;
    } else if (verb == "expect_forward") {
      h.expect_forward = true;
      for (size_t i = 1; ok && i < words.size(); i++) {
        int reason = int(parse_number(words[i], ok));
        ok = ok && reason >= 0 && reason < 14;
        h.intended_drops.insert(reason);
      }
      if (ok) continue;
    } else if (verb == "expect_reasons" && words.size() >= 2) {
      for (size_t i = 1; ok && i < words.size(); i++) {
        int reason = int(parse_number(words[i], ok));
        ok = ok && reason >= 0 && reason < 14;
        h.expected_reasons.insert(reason);
      }
      if (ok) continue;
    } else if (verb == "mark" && words.size() == 1) {
      command.kind = MARK;
    } else if (verb == "sdram_hold" && words.size() == 2) {
      command.kind = SDRAM_HOLD;
      command.value = parse_number(words[1], ok);
    } else if (verb == "expect_verdicts" && words.size() == 3 && words[1].rfind("reason=", 0) == 0 &&
               words[2].rfind("count=", 0) == 0) {
      // count=any accounts for verdicts whose number the case does not decide
      bool count_ok = words[2] == "count=any";
      int reason = int(parse_number(words[1].substr(7), ok));
      int64_t count = count_ok ? -1 : parse_number(words[2].substr(6), count_ok);
      ok = ok && count_ok && reason >= 0 && reason < 14 && count >= -1;
      // consecutive lines form one step
      bool joined = !h.commands.empty() && h.commands.back().kind == EXPECT_VERDICTS;
      if (ok && !joined) {
        h.verdict_steps.push_back({});
        h.verdict_steps.back().line = line;
        command.kind = EXPECT_VERDICTS;
        command.value = int64_t(h.verdict_steps.size() - 1);
      }
      if (ok && h.verdict_steps.back().counts.count(reason)) ok = false;
      if (ok) h.verdict_steps.back().counts[reason] = uint64_t(count);
      if (ok && joined) continue;
    } else if (verb == "verdict_hold" && words.size() == 2) {
      command.kind = VERDICT_HOLD;
      command.value = parse_number(words[1], ok);
    } else if (verb == "expect_refused" && words.size() == 3 && words[1].rfind("port=", 0) == 0 &&
               words[2].rfind("count=", 0) == 0) {
      bool count_ok;
      int port = int(parse_number(words[1].substr(5), ok));
      int count = int(parse_number(words[2].substr(6), count_ok));
      ok = ok && count_ok && port >= 0 && port < 4 && count >= 0;
      if (ok) h.expected_refused[port] = count;
      if (ok) continue;
    } else if (verb == "drain" && words.size() == 1) {
      command.kind = DRAIN;
    } else if (verb == "write_hold" && words.size() == 2) {
      command.kind = WRITE_HOLD;
      command.value = parse_number(words[1], ok);
    } else if (verb == "sdram_stall" && words.size() == 2) {
      command.kind = SDRAM_STALL;
      command.value = parse_number(words[1], ok);
      h.fault_expected = true;
    } else if (verb == "reset" && (words.size() == 2 || words.size() == 3)) {
      command.kind = RESET;
      command.port = -1;
      for (int domain = 0; domain < 9; domain++)
        if (words[1] == domain_names[domain]) command.port = domain;
      ok = command.port >= 0;
      command.value = 200;
      if (words.size() == 3) {
        if (words[2].rfind("ns=", 0) == 0) command.value = parse_number(words[2].substr(3), ok);
        else ok = false;
      }
    } else if ((verb == "rxc_stop" || verb == "rxc_start") && words.size() == 2) {
      command.kind = verb == "rxc_stop" ? RXC_STOP : RXC_START;
      command.port = int(parse_number(words[1], ok));
      ok = ok && command.port >= 0 && command.port < 4;
    } else if (parse_supervision(words, command, ok)) {
    } else if (verb == "drift" && words.size() == 3) {
      command.kind = DRIFT;
      command.port = words[1] == "osc" ? 4 : int(parse_number(words[1], ok));
      command.value = int64_t(std::strtod(words[2].c_str(), nullptr) * 1000.0);
      ok = ok && command.port >= 0 && command.port <= 4;
    } else {
      ok = false;
    }
    if (!ok) { h.error("line %d: cannot read \"%s\"", line, lines[index].second.c_str()); return false; }
    h.commands.push_back(command);
  }
  if (!loops.empty()) {
    h.error("repeat without end");
    return false;
  }
  return true;
}

// register map of the host interface

struct RegisterInfo {
  bool listed, writable, readable_value;
  uint32_t mask;
};

RegisterInfo register_info(uint32_t address) {
  // the meter image on the netlist bench answers its counters and variant window from the full map
  if (h.loopback && (address < 0x100 || !h.settings.meter)) {
    if (address == 0) return {true, false, true, 0xFFFFFFFF};
    if (address < 0x100 && address % 4 == 0) return {true, true, true, 0xFFFFFFFF};
    return {false, false, true, 0};
  }
  if (address == 0x000 || address == 0x004) return {true, false, true, 0xFFFFFFFF};
  if (address == 0x010) return {true, true, true, 0x00010F3E};
  if (address == 0x014 || address == 0x01C || address == 0x070 || address == 0x074)
    return {true, true, true, 0xFFFF};
  if (address == 0x018) return {true, true, true, 0x1F};
  if (address >= 0x024 && address <= 0x044 && address % 4 == 0) return {true, true, true, 0x7FFF};
  if (address == 0x060) return {true, true, false, 0};
  if (address == 0x064) return {true, false, false, 0};
  if (address == 0x068 || address == 0x078 || address == 0x080) return {true, true, false, 0};
  if (address == 0x090) return {true, true, true, 0x0FFFFFFF};
  if (address == 0x094) return {true, false, false, 0};
  if (address == 0x0A0) return {true, true, false, 0};
  if (address == 0x0A4) return {true, true, true, 0xFF};
  if (address == 0x084) return {true, true, true, 0xFFFFFF};
  if (address == 0x088) return {true, true, false, 0};
  if (address == 0x08C) return {true, false, false, 0};
  if (address >= 0x100 && address < 0x500 && (address & 0xFF) < 0xC0 && address % 4 == 0)
    return {true, false, false, 0};
  if (h.settings.meter && address >= 0x001000 && address < 0x001100 && address % 4 == 0) {
    if ((address & 0xF) == 0) return {true, true, true, 0x1FFF1FFF};
    if ((address & 0xF) != 0xC) return {true, true, true, 0xFFFFFF};
  }
  if (h.settings.meter) {
    if (address == 0x001100) return {true, true, true, 0x7};
    if (address == 0x001104) return {true, true, true, 0xFFFF};
    if (address == 0x001108) return {true, true, true, 0x7FFF};
    // RECORD_STATUS, RECORD_HOLD, MOVES, RECORD_w and RECORDS, the queue's own compared apart
    if (address == 0x001110 || address == 0x001114 || address == 0x00111C || address == 0x001160 ||
        (address >= 0x001120 && address < 0x001160 && address % 4 == 0))
      return {true, false, false, 0};
    if (address == 0x001118) return {true, true, false, 0};
  }
  return {false, false, true, 0};
}

// meter registers as the engine takes them
void meter_write(uint32_t address, uint32_t data) {
  ct::Settings& settings = h.settings;
  if (address < 0x001100) {
    ct::MeterProfile& profile = settings.profile[(address >> 4) & 0xF];
    if ((address & 0xF) == 0) profile.rates = data & 0x1FFF1FFF;
    if ((address & 0xF) == 4) profile.committed_burst = data & 0xFFFFFF;
    if ((address & 0xF) == 8) profile.peak_burst = data & 0xFFFFFF;
  }
  if (address == 0x001100) settings.colour_pass = data & 0x7;
  if (address == 0x001104) settings.port_profile = data & 0xFFFF;
  if (address == 0x001108) settings.idle_timeout = data & 0x7FFF;
  h.image.configure(settings);
}

void reset_registers() {
  h.registers.clear();
  h.registers[0x000] = 0x454C4B54;
  h.registers[0x004] = 0x00000202;
  h.registers[0x010] = 0x00010B06;
  h.registers[0x014] = 562;
  h.registers[0x018] = 7;
  h.registers[0x01C] = 2000;
  const uint32_t timeouts[10] = {0, 120, 120, 60, 7200, 120, 120, 30, 120, 10};
  for (int state = 1; state <= 9; state++) h.registers[0x020 + 4 * state] = timeouts[state];
  h.registers[0x070] = 1000;
  h.registers[0x074] = 5000;
  h.registers[0x090] = 0;
  h.registers[0x0A4] = 0;
  h.registers[0x084] = 22888;
  if (h.needs_meter) h.registers[0x004] |= 0x100;

  // the meter registers take their reset values with the register block
  const ct::Settings defaults;
  for (int profile = 0; profile < 16; profile++) {
    h.settings.profile[profile] = defaults.profile[profile];
    h.registers[0x001000 + 0x10 * uint32_t(profile)] = defaults.profile[profile].rates;
    h.registers[0x001004 + 0x10 * uint32_t(profile)] = defaults.profile[profile].committed_burst;
    h.registers[0x001008 + 0x10 * uint32_t(profile)] = defaults.profile[profile].peak_burst;
  }
  h.settings.colour_pass = defaults.colour_pass;
  h.settings.port_profile = defaults.port_profile;
  h.settings.idle_timeout = defaults.idle_timeout;
  h.registers[0x001100] = defaults.colour_pass;
  h.registers[0x001104] = defaults.port_profile;
  h.registers[0x001108] = defaults.idle_timeout;
  h.image.configure(h.settings);
}

Frame* frame_for(int port, int sequence, int epoch) {
  // the newest requested frame without a commit that carries this sequence number
  for (size_t k = h.requests_seen[port]; k-- > 0;) {
    Frame& frame = h.frames[h.good[port][k]];
    if (frame.sequence == sequence && frame.epoch == epoch && !frame.traced && !frame.policy) return &frame;
    if (h.requests_seen[port] - k > 256) break;
  }
  return nullptr;
}

ct::Request request_from(const int* fields) {
  ct::Request request;
  request.mkey = ct::u128(uint32_t(fields[0])) | ct::u128(uint32_t(fields[1])) << 32 |
                 ct::u128(uint32_t(fields[2])) << 64 | ct::u128(uint32_t(fields[3])) << 96;
  request.side = fields[4];
  request.port = fields[5];
  request.sequence = fields[6];
  request.epoch = fields[7];
  request.frame_class = fields[8];
  request.tcp_flags = uint8_t(fields[9]);
  request.tcp_seq = uint32_t(fields[10]);
  request.tcp_ack = uint32_t(fields[11]);
  request.tcp_window = uint16_t(fields[12]);
  request.segment_length = uint16_t(fields[13]);
  request.wscale_present = fields[14] != 0;
  request.wscale = fields[15];
  request.frame_length = fields[16];
  return request;
}

bool same_request(const ct::Request& a, const ct::Request& b, std::string& difference) {
  std::ostringstream text;
  if (a.frame_class != b.frame_class) text << " class " << a.frame_class << "/" << b.frame_class;
  if (a.mkey != b.mkey) text << " mkey " << ct::hex(a.mkey) << "/" << ct::hex(b.mkey);
  if (a.side != b.side) text << " side";
  if (a.port != b.port) text << " port";
  if (a.tcp_flags != b.tcp_flags) text << " flags";
  if (a.tcp_seq != b.tcp_seq) text << " seq";
  if (a.tcp_ack != b.tcp_ack) text << " ack";
  if (a.tcp_window != b.tcp_window) text << " window";
  if (a.segment_length != b.segment_length)
    text << " segment_length " << a.segment_length << "/" << b.segment_length;
  if (a.wscale_present != b.wscale_present || (a.wscale_present && a.wscale != b.wscale))
    text << " wscale";
  if (a.frame_length != b.frame_length) text << " frame_length " << a.frame_length << "/" << b.frame_length;
  difference = text.str();
  return difference.empty();
}

bool policy_bit(int reason) {
  int bit = reason == ct::REASON_POLICY_MISS_FULL ? ct::POLICY_MISS_FULL
            : reason == ct::REASON_POLICY_DEADLINE ? ct::POLICY_DEADLINE
            : reason == ct::REASON_POLICY_TABLE_FULL ? ct::POLICY_TABLE_FULL
                                                      : ct::POLICY_ENGINE_FAULT;
  return ct::policy_pass(h.settings, bit);
}

// the class pass bits and pickup are taken at the context-domain intake, every
// other setting where the design uses it
ct::Verdict commit_with_intake_pickup(const Frame& frame, uint32_t now, uint32_t units) {
  if (h.settings.meter) return h.image.commit(frame.request, now, units);
  const uint32_t pickup = 1u << ct::POLICY_PICKUP;
  ct::Settings used = h.settings;
  used.policy = (used.policy & ~pickup) | (frame.intake_settings.policy & pickup);
  h.image.configure(used);
  ct::Verdict verdict = h.image.commit(frame.request, now);
  h.image.configure(h.settings);
  return verdict;
}

// reasons 6 to 10 are the policy verdicts, and every one of them must be expected
bool policy_reason(int reason) {
  return reason >= ct::REASON_POLICY_CLASS && reason <= ct::REASON_POLICY_ENGINE_FAULT;
}

// aging

// OP_AGE knows the key only up to bit 77, so its way is found by the low tag.
// Two valid ways share a low tag when a key allocated again beside a way that
// an engine restart left unfinished, and since the scan sends the ways of a
// set lowest first, the first such way without an OP_AGE since the set's last
// aging tag write is the one meant
int aging_way(uint32_t set, ct::u128 mkey) {
  ct::Sector tag = h.image.tag_sector(set);
  auto held = h.aging.find(set);
  int first = -1;
  for (int candidate = 0; candidate < ct::WAYS; candidate++) {
    if (!h.image.way_valid(set, candidate) || ct::sector_bits(tag, 64 * candidate, 63) != ct::tag_low_of(mkey))
      continue;
    if (first < 0) first = candidate;
    if (held == h.aging.end() || held->second.count(candidate) == 0) return candidate;
  }
  return first;
}

std::string age_state(uint32_t set, int way, int now) {
  if (h.settings.meter) {
    ct::MeterFields meter = ct::unpack_meter(h.image.context_sector(set, way, 0));
    char text[96];
    std::snprintf(text, sizeof text, "in use %d, last seen %u, now %u, IDLE_TIMEOUT %u", int(meter.in_use),
                  meter.last_seen, uint32_t(now) & 0xFFFF, h.settings.idle_timeout & 0x7FFF);
    return text;
  }
  ct::HotFields hot = ct::unpack_hot(h.image.context_sector(set, way, 0));
  unsigned timeout = hot.state < 10 ? h.settings.timeout[hot.state] & 0x7FFF : 0;
  char text[96];
  std::snprintf(text, sizeof text, "state %d, last seen %u, now %u, timeout %u", hot.state, hot.last_seen,
                uint32_t(now) & 0xFFFF, timeout);
  return text;
}

// an entry that OP_AGE removed misses until the tag write of its set, so no
// evaluation of its key may come between them
void check_aging_hold(const Frame& frame, long long cycle) {
  uint32_t set = ct::set_of(frame.request.mkey);
  auto held = h.aging.find(set);
  if (held == h.aging.end()) return;
  int way = h.image.find_way(frame.request.mkey);
  auto record = held->second.find(way);
  if (way < 0 || record == held->second.end() || !record->second.present || !record->second.expired) return;
  h.error("line %d: evaluated at cycle %lld, after OP_AGE removed its entry at cycle %lld and before the aging "
          "tag write of set %04x", frame.line, cycle, (long long)record->second.cycle, set);
}

// verdicts of the phase that a mark closes
void mark_phase(double now) {
  if (h.mark_time < 0) h.mark_time = now;
  uint64_t counts[14] = {};
  for (int port = 0; port < 4; port++)
    for (int reason = 0; reason < 14; reason++) counts[reason] += h.counters[port][8 + reason];
  if (h.phase_open) {
    std::printf("%s: phase to %.0f ns, verdict reasons", h.test.c_str(), now);
    for (int reason = 0; reason < 14; reason++)
      if (counts[reason] > h.phase_start_counts[reason])
        std::printf(" %d:%llu", reason, (unsigned long long)(counts[reason] - h.phase_start_counts[reason]));
    std::printf("\n");
  }
  h.phase_open = true;
  std::copy(counts, counts + 14, h.phase_start_counts);
}

// per port figures, and with expect_forward every good frame must leave unless
// its drop reason is one the case names
void report_ports() {
  for (int port = 0; port < 4; port++) {
    uint64_t offered = 0, verdicted = 0, forwarded = 0, dropped = 0, intended = 0;
    uint64_t reasons[14] = {};
    for (int index : h.sent_order[port]) {
      const Frame& frame = h.frames[index];
      if (frame.bad) continue;
      offered++;
      if (frame.has_verdict) verdicted++;
      if (frame.egressed) forwarded++;
      if (frame.has_verdict && !frame.pass) {
        dropped++;
        if (frame.reason >= 0 && frame.reason < 14) reasons[frame.reason]++;
        if (h.intended_drops.count(frame.reason)) intended++;
      }
    }
    std::string drops, policies;
    char text[64];
    for (int reason = 0; reason < 14; reason++)
      if (reasons[reason]) {
        std::snprintf(text, sizeof text, " %d:%llu", reason, (unsigned long long)reasons[reason]);
        drops += text;
      }
    for (int reason = ct::REASON_POLICY_MISS_FULL; reason <= ct::REASON_POLICY_ENGINE_FAULT; reason++) {
      std::snprintf(text, sizeof text, " %d:%llu", reason, (unsigned long long)h.counters[port][8 + reason]);
      policies += text;
    }
    std::printf("%s: port %d offered %llu, verdicted %llu, forwarded %llu, dropped %llu (by reason%s), "
                "policy verdicts%s\n",
                h.test.c_str(), port, (unsigned long long)offered, (unsigned long long)verdicted,
                (unsigned long long)forwarded, (unsigned long long)dropped, drops.empty() ? " none" : drops.c_str(),
                policies.c_str());
    if (h.expect_forward && forwarded != offered - intended)
      h.error("port %d forwarded %llu of %llu good frames with %llu intended drops", port,
              (unsigned long long)forwarded, (unsigned long long)offered, (unsigned long long)intended);
  }
}

// the host's inverse mix applied to the key words of the head record as read
void check_record_vlan() {
  ct::u128 mixed = 0;
  for (int word = 3; word >= 0; word--) mixed = mixed << 32 | h.record_key_words[word];
  mixed &= (ct::u128(1) << ct::KEY_BITS_VLAN) - 1;
  ct::KeyFields key = ct::split_key(ct::unmix(mixed, ct::KEY_BITS_VLAN));
  auto dotted = [](uint32_t value) {
    return std::to_string(value >> 24) + "." + std::to_string((value >> 16) & 0xFF) + "." +
           std::to_string((value >> 8) & 0xFF) + "." + std::to_string(value & 0xFF);
  };
  std::printf("%s: record key recovered as %s:%u and %s:%u, protocol %d, link %d, VLAN %d\n", h.test.c_str(),
              dotted(key.lower_address).c_str(), key.lower_port, dotted(key.higher_address).c_str(), key.higher_port,
              key.protocol, key.link, key.vlan_id);
  if (key.vlan_id != h.record_vlan)
    h.error("the inverse mix of the head record's key gives VLAN %d, expected %d", key.vlan_id, h.record_vlan);
}

// flow records drained while the scan runs

const ct::FlowRecord* model_record(uint32_t number) {
  const std::vector<ct::FlowRecord>& records = h.image.records();
  auto number_of = [](const ct::FlowRecord& record) {
    return uint32_t(record[56]) | uint32_t(record[57]) << 8 | uint32_t(record[58]) << 16 |
           uint32_t(record[59]) << 24;
  };
  if (number < records.size() && number_of(records[number]) == number) return &records[number];
  for (const ct::FlowRecord& record : records)
    if (number_of(record) == number) return &record;
  return nullptr;
}

bool model_holds_record(uint32_t number) { return number < h.image.records_queued(); }

void compare_drained(uint32_t number, const std::vector<uint32_t>& words) {
  const ct::FlowRecord* record = model_record(number);
  if (!record) {
    h.error("record %u was read, and the model holds no record of that number", number);
    return;
  }
  for (int word = 0; word < 16; word++) {
    const uint8_t* bytes = record->data() + 4 * word;
    uint32_t want = uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 | uint32_t(bytes[3]) << 24;
    if (words[size_t(word)] != want)
      h.error("record %u: RECORD_%d reads %08x, the model's record has %08x", number, word, words[size_t(word)], want);
  }
  if (!h.records_compared.insert(number).second) h.records_repeated++;
}

// the head number that the host must see next: every record before it popped
uint32_t next_head_number() {
  return h.image.records_queued() - h.image.records_waiting() + uint32_t(h.pops_ahead.size());
}

// records that the model has queued since they were read, and their pops
void settle_drained() {
  for (size_t index = 0; index < h.drain_unmatched.size();) {
    if (model_holds_record(h.drain_unmatched[index].first)) {
      compare_drained(h.drain_unmatched[index].first, h.drain_unmatched[index].second);
      h.drain_unmatched.erase(h.drain_unmatched.begin() + long(index));
    } else {
      index++;
    }
  }
  while (!h.pops_ahead.empty() && h.image.records_waiting() > 0 && h.image.record_word(14) == h.pops_ahead.front()) {
    h.image.record_pop(h.pops_ahead.front());
    h.pops_ahead.pop_front();
  }
}

void drain_result(int step, bool write, uint32_t where, uint32_t data, int status) {
  if (status != 0xA1) {
    h.error("record drain: host %s %06x status %02x, expected a1", write ? "write" : "read", where, status);
    return;
  }

  // RECORD_STATUS: the design may hold one set's records, four at most, that
  // the model has not queued yet. The register is read inside the transfer
  // and compared at its end, so one set's tag write may also have added up
  // to four records to the model since the read.
  if (step == 1) {
    uint32_t shown = data & 0x1FF;
    uint32_t waiting = h.image.records_waiting();
    h.drain_polls++;
    if (shown) h.drain_polls_nonzero++;
    h.drain_shown_peak = std::max(h.drain_shown_peak, shown);
    if (shown + 4 < waiting || shown > waiting + 4)
      h.error("line %d: RECORD_STATUS reads %u while the scan runs, the model's queue holds %u records",
              h.drain_current.line, shown, waiting);
    uint32_t count = std::min<uint32_t>(shown, uint32_t(h.drain_current.value));
    for (uint32_t record = 0; record < count; record++) {
      Command read;
      read.kind = HOST_READ;
      read.line = h.drain_current.line;
      read.drain = 2;
      for (int word = 0; word < 16; word++) {
        read.address = 0x001120 + 4 * uint32_t(word);
        h.drain_commands.push_back(read);
      }
      Command pop;
      pop.kind = HOST_WRITE;
      pop.line = h.drain_current.line;
      pop.address = 0x001118;
      pop.record_pop = true;
      pop.drain = 3;
      h.drain_commands.push_back(pop);
    }
    return;
  }

  // a record word; the record is judged once its last word is in
  if (step == 2) {
    int word = int(where - 0x001120) / 4;
    if (word < 0 || word > 15) return;
    h.drain_words[word] = data;
    if (word == 14) h.last_record_number = data;
    if (word != 15) return;
    uint32_t number = h.drain_words[14];
    uint32_t expected = next_head_number();
    if (number != expected) {
      h.error("line %d: the head record read has number %u, and every record before %u has been popped",
              h.drain_current.line, number, expected);
      if (h.records_compared.count(number)) h.records_repeated++;
      return;
    }
    std::vector<uint32_t> words(h.drain_words, h.drain_words + 16);
    if (model_holds_record(number)) {
      compare_drained(number, words);
    } else {
      h.records_read_ahead++;
      h.drain_unmatched.push_back({number, words});
    }
    return;
  }

  // the pop of the record just read must be taken
  h.records_popped++;
  if (h.image.records_waiting() > 0 && h.pops_ahead.empty() && h.image.record_word(14) == data)
    h.image.record_pop(data);
  else if (!model_holds_record(data) && data == next_head_number())
    h.pops_ahead.push_back(data);
  else
    h.error("line %d: RECORD_POP of record %u taken, the model's head record is %u", h.drain_current.line, data,
            next_head_number());
}

// Every deadline verdict after the mark must be followed by the request's own
// late verdict, so once the traffic has settled both counters of each port
// have grown by the same amount.
void late_result(int word, uint32_t data) {
  uint64_t& value = h.late_snapshot[(word & 15) / 2];
  value = word & 1 ? (value & 0xFFFFFFFFu) | uint64_t(data) << 32 : data;
  if ((word & 15) != 15) return;
  bool check = word >= 16;
  uint64_t deadline_total = 0;
  for (int port = 0; port < 4; port++) {
    uint64_t deadline = h.late_snapshot[2 * port], late = h.late_snapshot[2 * port + 1];
    if (!check) {
      h.deadline_mark[port] = deadline;
      h.late_mark[port] = late;
      std::printf("%s: port %d at the mark, %llu deadline verdicts, %llu late verdicts\n", h.test.c_str(), port,
                  (unsigned long long)deadline, (unsigned long long)late);
      continue;
    }
    uint64_t deadline_grown = deadline - h.deadline_mark[port], late_grown = late - h.late_mark[port];
    deadline_total += deadline_grown;
    std::printf("%s: port %d since the mark, %llu deadline verdicts, %llu late verdicts\n", h.test.c_str(), port,
                (unsigned long long)deadline_grown, (unsigned long long)late_grown);
    if (deadline_grown != late_grown)
      h.error("port %d: %llu deadline verdicts and %llu late verdicts since the mark", port,
              (unsigned long long)deadline_grown, (unsigned long long)late_grown);
  }
  if (check && deadline_total == 0) h.error("late_counts check with no deadline verdict on any port since the mark");
}

}  // namespace

extern "C" {

void tb_phase(int phase) { h.phase = phase; }

int tb_open(const char* path, const char* test, int loopback) {
  h.test = test;
  h.loopback = loopback != 0;

  // both images key the VLAN ID, which IMAGE bit 9 confirms
  h.settings.vlan_key = true;
  h.image = ct::ColdImage(h.settings);
  reset_registers();
  if (!load_case(path)) return 1;
  if (h.phase < 0 || h.phase >= h.phases) {
    h.error("phase %d of a case with %d phases", h.phase, h.phases);
    return 1;
  }
  if (h.needs_meter) h.registers[0x004] |= 0x100;
  return h.errors;
}

void tb_error(const char* message) { h.error("%s", message); }

int tb_errors() { return h.errors; }

// The loopback bench sees no OP_AGE, so the model ages an idle preset, or one
// with its in-use bit clear, when the case aims the scan at it, at the second
// of the preset. The case must let the scan reach the set before the seconds
// count moves on.
void age_preset(const Preset& preset) {
  if (preset.seconds < 0) {
    h.error("line %d: age_position before the preset of its flow", preset.line);
    return;
  }
  int outcome = h.image.age(preset.mkey, uint32_t(preset.seconds));
  std::printf("%s: model ages the preset of line %d at second %lld, %s\n", h.test.c_str(), preset.line,
              (long long)preset.seconds, outcome == ct::AGE_EXPIRED ? "expired" : "not expired");
  if (outcome != ct::AGE_EXPIRED) h.error("line %d: the idle preset has not expired in the model", preset.line);
}

int tb_next_command(double now, int* kind, int* port, long long* value, int* address, int* data) {
  h.drain_step = 0;
  h.late_word = -1;
  if (!h.drain_commands.empty()) {
    h.drain_current = h.drain_commands.front();
    h.drain_commands.pop_front();
    h.host_expectation = nullptr;
    h.drain_step = h.drain_current.drain;
    *kind = h.drain_current.kind;
    *port = 0;
    *value = h.drain_current.value;
    *address = int(h.drain_current.address);
    *data = int(h.drain_current.record_pop ? h.last_record_number : h.drain_current.data);
    return h.drain_current.line;
  }
  while (h.next_command < h.commands.size()) {
    const Command& command = h.commands[h.next_command++];
    if (command.kind == QUEUE) {
      h.queue[command.port].push_back(command.frame);
      continue;
    }
    h.host_expectation = command.checked || command.refused ? &command : nullptr;
    h.record_vlan = command.record_vlan;
    h.late_word = command.late_word;
    if (command.kind == MARK) mark_phase(now);
    if (command.kind == MARK) h.record_mark_time = now;
    if (command.kind == PRESET) h.current_preset = int(command.value);
    if (h.loopback && command.aged_preset >= 0) age_preset(h.presets[size_t(command.aged_preset)]);
    *kind = command.kind;
    *port = command.port;
    *value = command.value;
    *address = int(command.address);
    *data = int(command.record_pop ? h.last_record_number : command.data);
    if (command.drain) {
      h.drain_current = command;
      h.drain_step = command.drain;
    }
    if (command.from_mark) {
      if (h.record_mark_time < 0) h.error("line %d: wait_from_mark before a mark", command.line);
      *value = std::max<long long>(0, (long long)(h.record_mark_time + double(command.value) - now));
    }
    return command.line;
  }
  *kind = END;
  return 0;
}

// ingress

int tb_ingress_next(int port, double now, int* gap) {
  if (h.queue[port].empty()) {
    h.current[port] = -1;
    h.line_busy[port] = false;
    return 0;
  }
  int index = h.queue[port].front();
  h.queue[port].pop_front();
  h.current[port] = index;
  Frame& frame = h.frames[index];
  *gap = frame.gap;
  frame.planned_start = now + 8.0 * frame.gap;
  // with no idle byte the receive MAC takes the two frames as one
  if (h.line_busy[port] && frame.gap < 1)
    h.error("line %d: frame follows the previous frame of port %d with no idle byte", frame.line, port);
  h.line_busy[port] = false;
  if (frame.ack_at_send && frame.bad == 0) set_ack_at_send(frame);
  frame.parsed = ct::parse_frame(port, frame.bytes.data(), frame.bytes.size(), h.settings, frame.request);
  if (frame.parsed != (frame.bad == 0))
    h.error("line %d: the model %s a frame built as %s", frame.line, frame.parsed ? "accepts" : "rejects",
            frame.bad ? "bad" : "good");
  if (frame.bad == 0) {
    frame.good_index = int(h.good[port].size());
    h.good[port].push_back(index);
  }
  h.sent_order[port].push_back(index);
  if (h.first_send < 0) h.first_send = now;
  return int(frame.bytes.size());
}

int tb_ingress_byte(int port, int index) {
  const Frame& frame = h.frames[h.current[port]];
  return index < int(frame.bytes.size()) ? frame.bytes[index] : 0;
}

void tb_ingress_done(int port, double start, double finish) {
  Frame& frame = h.frames[h.current[port]];
  frame.start = start;
  frame.end = finish;
  frame.sent = true;
  h.current[port] = -1;
  h.line_busy[port] = true;
  h.last_send = finish;
  h.bytes_in += frame.bytes.size() + 20;
  if (h.mark_time >= 0 && start >= h.mark_time) {
    if (h.marked_first_send < 0) h.marked_first_send = start;
    h.marked_last_send = finish;
    h.marked_bytes_in += frame.bytes.size() + 20;
    h.marked_frames_in++;
    if (frame.bytes.size() >= 14 && frame.bytes[12] == 0x81 && frame.bytes[13] == 0x00) h.marked_tagged_in++;
    h.marked_kind_in[tag_kind(frame.bytes)]++;
    if (frame.bad == 3) h.marked_kind_giants[tag_kind(frame.bytes)]++;
  }
  // a frame that began before the receive domain left reset may or may not be counted
  int counter = frame.bad == 0 ? 0 : frame.bad == 1 ? 1 : frame.bad == 2 ? 2 : 3;
  if (h.rx_down[port]) return;
  if (start < h.rx_up_at[port] + 64.0) h.counter_slack[port][counter]++;
  else h.counters[port][counter]++;
}

// egress

void tb_egress_byte(int port, int value) { h.egress_bytes[port].push_back(uint8_t(value)); }

// A frame with at most this many bytes left to send when the register block
// reset began may or may not be counted in counter 5 after that reset.
constexpr size_t count_tail = 4;

// A transmit reset can cut a frame in its preamble, and the frame is then
// lost and skipped as at risk when the next frame leaves. No preamble may
// start while the reset is asserted.
void tb_egress_preamble_cut(int port, double start, double finish) {
  if (h.transmit_reset_at >= 0.0 && start < h.transmit_reset_at && finish >= h.transmit_reset_at)
    std::printf("%s: port %d frame cut in its preamble by the transmit reset at %.0f ns\n", h.test.c_str(), port,
                h.transmit_reset_at);
  else
    h.error("port %d frame ended in its preamble at %.0f ns (started %.0f ns, transmit reset at %.0f ns)", port,
            finish, start, h.transmit_reset_at);
}

void tb_egress_end(int port, double start, double finish) {
  std::vector<uint8_t> bytes;
  bytes.swap(h.egress_bytes[port]);
  int source = h.loopback ? port : port ^ 1;
  const std::vector<int>& order = h.loopback ? h.sent_order[source] : h.good[source];
  size_t& next = h.egress_next[source];
  while (next < order.size()) {
    Frame& frame = h.frames[order[next]];
    // A transmit reset cuts short the frame being sent, at once and also
    // with the clocks stopped. The bytes taken before the reset must be the
    // frame's, and none may follow it.
    size_t before = std::min(h.bytes_at_transmit_reset[port], bytes.size());
    if (!h.loopback && frame.at_risk && frame.has_verdict && frame.pass && start < h.transmit_reset_at &&
        bytes.size() < frame.bytes.size() && bytes.size() == before &&
        std::equal(bytes.begin(), bytes.begin() + long(before), frame.bytes.begin())) {
      std::printf("%s: line %d cut short on port %d by the transmit reset at %.0f ns after %zu of %zu bytes\n",
                  h.test.c_str(), frame.line, port, h.transmit_reset_at, before, frame.bytes.size());
      next++;
      return;
    }
    // a frame lost at an engine restart may still leave if it was being sent
    if ((frame.lost && bytes != frame.bytes) ||
        (!h.loopback && frame.at_risk && (!frame.has_verdict || !frame.pass || frame.bytes != bytes))) {
      next++;
      continue;
    }
    if (h.loopback || !frame.has_verdict || frame.pass) break;
    next++;
  }
  if (next >= order.size()) {
    h.error("port %d sent a frame of %zu bytes at %.0f ns that port %d never passed", port, bytes.size(),
            finish, source);
    return;
  }
  Frame& frame = h.frames[order[next++]];
  if (!h.loopback && !frame.has_verdict)
    h.error("port %d sent line %d's frame before its verdict", port, frame.line);
  if (bytes != frame.bytes) {
    size_t first = 0;
    while (first < bytes.size() && first < frame.bytes.size() && bytes[first] == frame.bytes[first]) first++;
    h.error("port %d frame of line %d differs at byte %zu (%zu bytes sent, %zu expected)", port, frame.line,
            first, bytes.size(), frame.bytes.size());
  }
  frame.egressed = true;
  frame.egress_start = start;
  if (h.first_egress < 0) h.first_egress = start;
  h.last_egress = finish;
  h.bytes_out += bytes.size() + 20;
  if (h.mark_time >= 0 && frame.start >= h.mark_time) {
    if (h.marked_first_egress < 0) h.marked_first_egress = start;
    h.marked_last_egress = finish;
    h.marked_bytes_out += bytes.size() + 20;
  }
  size_t after = bytes.size() - std::min(h.bytes_at_register_reset[port], bytes.size());
  if (start < h.register_reset_at && finish > h.whole_reset_at && after <= count_tail) {
    std::printf("%s: line %d ended on port %d with %zu of its bytes after the register block reset at %.0f ns, "
                "counted or not\n", h.test.c_str(), frame.line, port, after, h.register_reset_at);
    h.counter_slack[source][5]++;
  } else
    h.counters[source][5]++;
  if (!h.loopback) note_delivered(frame);
  // tagged 1,522-byte frames timed apart
  double crossing = start - frame.start;
  bool tagged = frame.bytes.size() >= 14 && frame.bytes[12] == 0x81 && frame.bytes[13] == 0x00;
  if (tagged && frame.bytes.size() >= 1522) {
    h.tagged_long_frames++;
    h.tagged_crossings.push_back(crossing);
    h.worst_tagged_crossing = std::max(h.worst_tagged_crossing, crossing);
  } else if (!tagged && frame.bytes.size() >= 1518) {
    h.long_frames++;
    h.long_crossings.push_back(crossing);
    h.worst_crossing = std::max(h.worst_crossing, crossing);
  }
  if (frame.bytes.size() >= 1518) h.kind_crossings[{tag_kind(frame.bytes), frame.bytes.size()}].push_back(crossing);
  if (frame.bytes.size() >= 1518 && crossing > 20000.0)
    h.error("line %d: %zu-byte %sframe crossed in %.0f ns, limit 20000 ns", frame.line, frame.bytes.size(),
            tagged ? "tagged " : "", crossing);
  (void)finish;
}

// context core observations

void tb_settings(int policy, const int* timeouts, int deadline, int miss_bound) {
  h.settings.policy = uint32_t(policy);
  for (int state = 0; state < 10; state++) h.settings.timeout[state] = uint16_t(timeouts[state]);
  h.image.configure(h.settings);
  h.deadline_cycles = deadline;
  h.miss_bound = miss_bound;
}

void resync_port(int port, const int* fields);

void tb_request(int port, long long cycle, const int* fields) {
  if (h.resync[port]) resync_port(port, fields);
  size_t k = h.requests_seen[port]++;
  if (k >= h.good[port].size()) {
    h.error("port %d issued request %zu with only %zu good frames sent", port, k, h.good[port].size());
    return;
  }
  Frame& frame = h.frames[h.good[port][k]];
  ct::Request request = request_from(fields);
  frame.requested = true;
  frame.request_cycle = cycle;
  if (h.shown[port].empty()) {
    h.error("line %d: port %d request accepted before its FIFO showed it", frame.line, port);
  } else {
    frame.shown_cycle = h.shown[port].front();
    h.shown[port].pop_front();
  }
  frame.intake_settings = h.settings;
  // a new epoch restarts the sequence numbers
  if (h.expected_epoch[port] < 0) h.expected_epoch[port] = request.epoch;
  if (request.epoch != h.expected_epoch[port]) {
    std::printf("%s: port %d moved to epoch %d at request %zu\n", h.test.c_str(), port, request.epoch, k);
    h.expected_epoch[port] = request.epoch;
    h.sequence_base[port] = k;
  }
  frame.sequence = int((k - h.sequence_base[port]) & 255);
  frame.epoch = request.epoch;
  if (request.sequence != frame.sequence)
    h.error("port %d request %zu carries sequence %d, expected %d", port, k, request.sequence, frame.sequence);
  std::string difference;
  if (!same_request(request, frame.request, difference))
    h.error("line %d: request differs from the model's parse:%s", frame.line, difference.c_str());
}

// requests that the port's request FIFO shows to the context core and that it
// has not yet accepted, each with the first cycle in which it was shown
void tb_request_shown(int port, long long cycle, int count) {
  std::deque<long long>& shown = h.shown[port];
  while (int(shown.size()) > count) shown.pop_back();
  while (int(shown.size()) < count) shown.push_back(cycle);
}

// A deadline verdict leaves the context core DEADLINE + 2 cycles after the
// request FIFO first showed the request. A slot allocated later waits 5 cycles
// after its allocation, and a slot that becomes the head later waits 4 cycles
// after the verdict ahead of it. Only cycles in which the port refused a
// verdict add to that.
constexpr int deadline_offset = 2;
constexpr int allocation_settle = 5;
constexpr int head_settle = 4;

void tb_allocate(int port, long long cycle, int sequence) { h.allocate_cycle[port][sequence & 255] = cycle; }

void tb_verdict_wait(int port) { h.verdict_waits[port]++; }

void check_deadline_time(int port, int sequence, long long shown, long long cycle, long long previous, int waits,
                         int line) {
  long long allocated = h.allocate_cycle[port][sequence & 255];
  long long earliest = shown + h.deadline_cycles + deadline_offset;
  long long latest = std::max({earliest, allocated + allocation_settle, previous + head_settle}) + waits;
  if (cycle < earliest || cycle > latest)
    h.error("line %d: deadline verdict %lld cycles after its request was shown, DEADLINE %d, expected %lld to %lld",
            line, cycle - shown, h.deadline_cycles, earliest - shown, latest - shown);
}

// With intake_deadline, every verdict of a TCP frame must leave the context
// core no later than its deadline verdict would, counted from the first cycle
// in which the port's request FIFO showed the request, however long the
// request then waited in the FIFO, in the intake or for its pick.
void check_intake_deadline(const Frame& frame, int port, long long cycle, long long previous, int waits,
                           int reason) {
  if (!h.intake_deadline || frame.request.frame_class != ct::CLASS_TCP) return;
  h.intake_checked++;
  long long shown = frame.shown_cycle;
  long long allocated = h.allocate_cycle[port][frame.sequence & 255];
  long long since = cycle - shown;
  h.intake_worst = std::max(h.intake_worst, since);
  long long latest = std::max({shown + h.deadline_cycles + deadline_offset, allocated + allocation_settle,
                               previous + head_settle}) + waits;
  if (shown < 0 || cycle > latest)
    h.error("line %d: verdict with reason %d left %lld cycles after its request was shown, DEADLINE %d, "
            "latest %lld", frame.line, reason, since, h.deadline_cycles, latest - shown);
}

void tb_verdict(int port, long long cycle, int pass, int reason, int verdict_port, int sequence, int epoch) {
  long long previous_verdict = h.last_verdict_cycle[port];
  int waits = h.verdict_waits[port];
  h.last_verdict_cycle[port] = cycle;
  h.verdict_waits[port] = 0;
  size_t k = h.verdicts_seen[port]++;
  // a deadline verdict may leave while its request still waits in the port's FIFO
  size_t waiting = k >= h.requests_seen[port] ? k - h.requests_seen[port] : 0;
  if (k >= h.requests_seen[port] &&
      (reason != ct::REASON_POLICY_DEADLINE || h.resync[port] || waiting >= h.shown[port].size() ||
       k >= h.good[port].size() || h.expected_epoch[port] < 0)) {
    h.error("port %d verdict %zu before its request", port, k);
    return;
  }
  Frame& frame = h.frames[h.good[port][k]];
  if (k >= h.requests_seen[port]) {
    frame.sequence = int((k - h.sequence_base[port]) & 255);
    frame.epoch = h.expected_epoch[port];
    frame.shown_cycle = h.shown[port][waiting];
    std::printf("%s: line %d took its verdict while its request waited in the FIFO of port %d\n", h.test.c_str(),
                frame.line, port);
  }
  if (h.port_restarts[port] > 0 && epoch != h.current_epoch[port])
    h.error("port %d verdict of epoch %d after its restart to epoch %d", port, epoch, h.current_epoch[port]);
  if (verdict_port != port || sequence != frame.sequence || epoch != frame.epoch)
    h.error("port %d verdict %zu for port %d sequence %d epoch %d", port, k, verdict_port, sequence, epoch);
  frame.has_verdict = true;
  frame.pass = pass;
  frame.reason = reason;
  frame.verdict_cycle = cycle;
  check_intake_deadline(frame, port, cycle, previous_verdict, waits, reason);
  h.counters[port][pass ? 6 : 7]++;
  if (h.verbose)
    std::printf("%s: line %d port %d verdict %d reason %d after %lld cycles\n", h.test.c_str(), frame.line, port,
                pass, reason, cycle - frame.request_cycle);
  if (reason >= 0 && reason < 14) {
    h.counters[port][8 + reason]++;
    h.verdict_totals[reason]++;
  }

  // a class 1 to 5 request waits in the same FIFO and intake, so it can reach its deadline too
  const ct::Request& request = frame.request;
  bool looked_up = request.frame_class == ct::CLASS_TCP ||
                   (h.settings.meter && request.frame_class == ct::CLASS_NOT_TCP);
  if (!looked_up && reason != ct::REASON_POLICY_DEADLINE) {
    ct::Verdict expected = ct::class_policy(request, frame.intake_settings);
    if (reason != expected.reason || pass != int(expected.pass))
      h.error("line %d: class %d verdict %d/%d, model %d/%d", frame.line, request.frame_class, pass, reason,
              expected.pass, expected.reason);
    return;
  }
  if (reason <= ct::REASON_PICKED_UP || reason >= ct::REASON_METERED_GREEN) {
    if (!frame.traced) h.error("line %d: engine verdict %d without an engine evaluation", frame.line, reason);
    else if (frame.trace_pass != pass || frame.trace_reason != reason)
      h.error("line %d: verdict %d/%d differs from the evaluation %d/%d", frame.line, pass, reason,
              frame.trace_pass, frame.trace_reason);
    return;
  }
  if (reason == ct::REASON_POLICY_DEADLINE) {
    h.deadline_verdicts++;
    std::printf("%s: line %d took the deadline verdict %lld cycles after its request was shown\n", h.test.c_str(),
                frame.line, cycle - frame.shown_cycle);
    check_deadline_time(port, sequence, frame.shown_cycle, cycle, previous_verdict, waits, frame.line);
    if (frame.traced && cycle - frame.trace_cycle > 16)
      h.error("line %d: deadline verdict %lld cycles after the engine answered", frame.line,
              cycle - frame.trace_cycle);
  } else if (reason == ct::REASON_POLICY_MISS_FULL || reason == ct::REASON_POLICY_TABLE_FULL ||
             reason == ct::REASON_POLICY_ENGINE_FAULT) {
    if (!frame.policy || frame.policy_reason != reason)
      h.error("line %d: policy verdict %d that the cold unit did not give", frame.line, reason);
  } else {
    h.error("line %d: reason %d for a TCP frame", frame.line, reason);
    return;
  }
  if (pass != int(policy_bit(reason)))
    h.error("line %d: policy %d passes %d against its register bit", frame.line, reason, pass);
}

void tb_trace(int bank, long long cycle, const int* fields, int pass, int reason, int now, int units) {
  ct::Request request = request_from(fields);
  Frame* frame = frame_for(request.port, request.sequence, request.epoch);
  if (!frame) {
    h.error("evaluation for port %d sequence %d matches no outstanding request", request.port,
            request.sequence);
    return;
  }
  h.engine_evaluations++;
  if (bank != int(request.mkey & 3)) h.error("line %d: evaluated in bank %d", frame->line, bank);
  std::string difference;
  if (!same_request(request, frame->request, difference))
    h.error("line %d: evaluated request differs:%s", frame->line, difference.c_str());

  auto order_key = std::make_pair(request.port, request.mkey);
  auto previous = h.last_commit.find(order_key);
  if (previous != h.last_commit.end() && previous->second > frame->good_index)
    h.error("line %d: port %d committed frame %d after frame %d of the same connection", frame->line,
            request.port, frame->good_index, previous->second);
  h.last_commit[order_key] = frame->good_index;
  h.last_key_activity[request.mkey] = cycle;

  check_aging_hold(*frame, cycle);
  ct::Verdict expected = commit_with_intake_pickup(*frame, uint32_t(now), uint32_t(units));
  if (expected.reason != reason || int(expected.pass) != pass)
    h.error("line %d: %s: design %d/%d, model %d/%d", frame->line,
            ct::describe(frame->request, h.settings).c_str(), pass, reason, expected.pass, expected.reason);
  if (h.verbose)
    std::printf("%s: line %d evaluated %d/%d in bank %d after %lld cycles\n", h.test.c_str(), frame->line, pass,
                reason, bank, cycle - frame->request_cycle);
  frame->traced = true;
  frame->trace_pass = pass;
  frame->trace_reason = reason;
  frame->trace_cycle = cycle;
}

void tb_policy(long long cycle, const int* fields, int pass, int reason, int now, int units) {
  ct::Request request = request_from(fields);
  Frame* frame = frame_for(request.port, request.sequence, request.epoch);
  if (!frame) {
    h.error("policy verdict for port %d sequence %d matches no outstanding request", request.port,
            request.sequence);
    return;
  }
  h.policy_verdicts++;
  frame->policy = true;
  frame->policy_reason = reason;
  if (pass != int(policy_bit(reason)))
    h.error("line %d: policy %d passes %d against its register bit", frame->line, reason, pass);

  if (reason == ct::REASON_POLICY_TABLE_FULL) {
    auto order_key = std::make_pair(request.port, request.mkey);
    h.last_commit[order_key] = std::max(h.last_commit[order_key], frame->good_index);
    ct::Verdict expected = commit_with_intake_pickup(*frame, uint32_t(now), uint32_t(units));
    if (expected.reason != reason)
      h.error("line %d: table full, but the model gives reason %d", frame->line, expected.reason);
  } else if (reason == ct::REASON_POLICY_MISS_FULL) {
    // every miss-table entry holds a key whose requests are unresolved or were
    // resolved recently; an entry may stay for its tag write, so this is only a
    // lower bound on the table's use
    std::set<ct::u128> busy;
    for (int port = 0; port < 4; port++)
      for (size_t k = h.requests_seen[port] > 1024 ? h.requests_seen[port] - 1024 : 0; k < h.requests_seen[port]; k++) {
        const Frame& other = h.frames[h.good[port][k]];
        if (&other != frame && other.request.frame_class == ct::CLASS_TCP && !other.traced && !other.policy)
          busy.insert(other.request.mkey);
      }
    for (const auto& entry : h.last_key_activity)
      if (cycle - entry.second < 256) busy.insert(entry.first);
    busy.erase(request.mkey);
    if (int(busy.size()) < h.miss_bound)
      h.error("line %d: miss table full with only %zu other keys outstanding, bound %d", frame->line,
              busy.size(), h.miss_bound);
  } else if (reason == ct::REASON_POLICY_ENGINE_FAULT) {
    if (!h.fault_expected) h.error("line %d: engine fault verdict with no fault injected", frame->line);
  } else {
    h.error("line %d: cold unit gave reason %d", frame->line, reason);
  }
}

// end of test

int tb_drained() {
  for (int port = 0; port < 4; port++) {
    if (!h.queue[port].empty() || h.current[port] >= 0) return 0;
    if (h.loopback) {
      if (h.egress_next[port] < h.sent_order[port].size()) return 0;
      continue;
    }
    for (size_t k = h.verdicts_seen[port]; k < h.good[port].size(); k++)
      if (!h.frames[h.good[port][k]].at_risk) return 0;
    for (size_t k = h.egress_next[port]; k < h.good[port].size(); k++)
      if (h.frames[h.good[port][k]].pass && !h.frames[h.good[port][k]].lost &&
          !h.frames[h.good[port][k]].at_risk)
        return 0;
  }
  return 1;
}

// receive counters live in the receive domain and restart with it, and a
// context reset ends any aging scan in progress
void tb_domain_reset(int domain) {
  if (domain < 4)
    for (int index = 0; index < 5; index++) h.counters[domain][index] = 0;
  if (domain == 5) h.aging.clear();
}

// An engine restart keeps the registers and statistics. Every frame that is
// buffered, requested or verdicted but not yet sent is lost without a count,
// and the ports restart their sequence numbers in a new epoch.
void tb_engine_restart(long long cycle) {
  h.engine_restarts++;
  std::printf("%s: engine restart at context cycle %lld\n", h.test.c_str(), cycle);
  for (int port = 0; port < 4; port++) {
    for (size_t k = h.egress_next[port]; k < h.good[port].size(); k++) {
      Frame& frame = h.frames[h.good[port][k]];
      if (frame.lost || frame.egressed || (frame.has_verdict && !frame.pass)) continue;
      frame.lost = true;
      h.frames_lost++;
    }
    // a frame still arriving has no request yet, and is refused if it ends
    // while its port restarts
    size_t ended = h.good[port].size();
    if (ended > 0 && !h.frames[h.good[port][ended - 1]].sent) ended--;
    h.requests_seen[port] = h.verdicts_seen[port] = ended;
    h.sequence_base[port] = ended;
    h.expected_epoch[port] = -1;
  }
  h.last_key_activity.clear();
  // the restart abandons the aging scan's set, whose tag write never comes
  h.aging.clear();
}

// the cold image after a restart is the SDRAM's, sector by sector, except a
// sector whose write the restart met, which keeps the model's copy
void tb_load_sector(int number, const int* words) {
  ct::Sector data;
  if (number == h.cut_number && !h.cut_pending) {
    h.cut_number = -1;
    return;
  }
  for (int beat = 0; beat < 8; beat++)
    for (int byte = 0; byte < 4; byte++) data[4 * beat + byte] = uint8_t(uint32_t(words[beat]) >> (8 * byte));
  if ((number >> 19) & 1) {
    h.image.load_tag_sector(uint32_t(number) & 0x7FFF, data);
  } else {
    uint32_t set = (uint32_t(number) >> 4) & 0x7FFF;
    h.image.load_context_sector(set, (number >> 2) & 3, number & 3, data);
  }
  h.sectors_loaded++;
}

uint32_t sector_word(const ct::Sector& data, int beat) {
  return uint32_t(data[4 * beat]) | uint32_t(data[4 * beat + 1]) << 8 | uint32_t(data[4 * beat + 2]) << 16 |
         uint32_t(data[4 * beat + 3]) << 24;
}

std::string sector_name(int number) {
  char text[64];
  uint32_t set = (uint32_t(number) >> 4) & 0x7FFF;
  std::snprintf(text, sizeof text, "set %04x way %d sector %d", set, (number >> 2) & 3, number & 3);
  return text;
}

// The restart is requested during the write of a hot sector. That sector must
// reach the SDRAM whole, so the model's copy is taken now, and it must equal
// the data that the cold unit placed in its write-back buffer.
void tb_write_restart(int number, int beat, int placed, const int* words) {
  uint32_t set = (uint32_t(number) >> 4) & 0x7FFF;
  h.cut_number = number;
  h.cut_pending = true;
  h.cut_reference = h.image.context_sector(set, (number >> 2) & 3, number & 3);
  std::printf("%s: restart requested at beat %d of the write-back of %s\n", h.test.c_str(), beat,
              sector_name(number).c_str());
  if (!placed) {
    h.error("%s was written with no write-back buffer entry", sector_name(number).c_str());
    return;
  }
  for (int index = 0; index < 8; index++)
    if (uint32_t(words[index]) != sector_word(h.cut_reference, index)) {
      h.error("%s beat %d: write-back data %08x, model %08x", sector_name(number).c_str(), index,
              uint32_t(words[index]), sector_word(h.cut_reference, index));
      return;
    }
}

int tb_cut_sector() { return h.cut_pending ? h.cut_number : -1; }

void tb_cut_check(int number, const int* words, int floating) {
  int equal = 0, released = 0;
  h.cut_pending = false;
  for (int beat = 0; beat < 8; beat++) {
    uint32_t want = sector_word(h.cut_reference, beat);
    bool undefined = (floating >> beat) & 1;
    if (undefined) released++;
    if (!undefined && uint32_t(words[beat]) == want) {
      equal++;
      continue;
    }
    h.error("%s beat %d after a restart in its write: SDRAM %08x%s, write-back %08x", sector_name(number).c_str(),
            beat, uint32_t(words[beat]), undefined ? " undefined (bus released)" : "", want);
  }
  std::printf("%s: %s after the restart: %d of 8 words equal the write-back, %d undefined\n", h.test.c_str(),
              sector_name(number).c_str(), equal, released);
}

void tb_traffic_window(double* first, double* last) {
  *first = h.mark_time >= 0 ? h.marked_first_send : h.first_send;
  *last = h.mark_time >= 0 ? h.marked_last_send : h.last_send;
}

void tb_sector_written(int number) {
  uint32_t set = (number >> 19) & 1 ? uint32_t(number) & 0x7FFF : (uint32_t(number) >> 4) & 0x7FFF;
  h.written_sets.insert(set);
}

int tb_set_count() {
  for (uint32_t set : h.image.touched_sets()) h.written_sets.insert(set);
  return int(h.written_sets.size());
}

int tb_set_at(int index) {
  auto it = h.written_sets.begin();
  std::advance(it, index);
  return int(*it);
}

// a meter context's hot sector and sector 2 are compared together, as a
// split of the model's totals, because the design may move its counts later
bool meter_split(int number, const int* words) {
  if (!h.settings.meter || ((number >> 19) & 1) || (number & 3) == 1 || (number & 3) == 3) return false;
  ct::Sector data;
  for (int beat = 0; beat < 8; beat++)
    for (int byte = 0; byte < 4; byte++) data[4 * beat + byte] = uint8_t(uint32_t(words[beat]) >> (8 * byte));
  if ((number & 3) == 0) {
    h.hot_number = number;
    h.hot_sector = data;
    return true;
  }
  uint32_t set = (uint32_t(number) >> 4) & 0x7FFF;
  int way = (number >> 2) & 3;
  h.sectors_compared += 2;
  h.split_checks++;
  if (h.hot_number != (number & ~3)) {
    h.error("set %04x way %d sector 2 compared without its hot sector", set, way);
    return true;
  }
  h.hot_number = -1;
  std::string reason;
  if (h.image.totals_split_valid(set, way, h.hot_sector, data, &reason)) return true;
  h.sector_mismatches++;
  ct::Totals design = ct::unpack_totals(data), counts = ct::hot_counts(ct::unpack_meter(h.hot_sector));
  ct::Totals model = h.image.totals(set, way);
  h.error("set %04x way %d: %s; design sector 2 %llu packets %llu bytes %llu yellow %llu red, hot counts %llu %llu "
          "%llu %llu, model totals %llu %llu %llu %llu", set, way, reason.c_str(),
          (unsigned long long)design.packets, (unsigned long long)design.bytes, (unsigned long long)design.yellow,
          (unsigned long long)design.red, (unsigned long long)counts.packets, (unsigned long long)counts.bytes,
          (unsigned long long)counts.yellow, (unsigned long long)counts.red, (unsigned long long)model.packets,
          (unsigned long long)model.bytes, (unsigned long long)model.yellow, (unsigned long long)model.red);
  return true;
}

// one key in two valid ways of a set, from the tag sector and each way's
// sector 0 as the walk passes them; a set is judged at its last sector
struct WayKeys {
  uint32_t set = 0;
  uint64_t low[4] = {}, high[4] = {};
  bool valid[4] = {};
  int sets = 0, ways = 0, duplicates = 0;
  std::string first;
} way_keys;

void note_way_keys(int number, const int* words) {
  auto& keys = way_keys;
  if ((number >> 19) & 1) {
    keys.set = uint32_t(number) & 0x7FFF;
    for (int way = 0; way < 4; way++) {
      keys.low[way] = uint64_t(uint32_t(words[2 * way])) | uint64_t(uint32_t(words[2 * way + 1]) & 0x7FFFFFFF) << 32;
      keys.valid[way] = uint32_t(words[2 * way + 1]) >> 31;
    }
    return;
  }
  if (((uint32_t(number) >> 4) & 0x7FFF) != keys.set) return;
  int way = (number >> 2) & 3, sector = number & 3;
  if (sector == 0) keys.high[way] = uint64_t(uint32_t(words[7]) >> 20) << 27 | (uint32_t(words[0]) & 0x7FFFFFF);
  if (way != 3 || sector != 3) return;
  keys.sets++;
  for (int first = 0; first < 4; first++) {
    keys.ways += keys.valid[first];
    for (int second = first + 1; second < 4; second++)
      if (keys.valid[first] && keys.valid[second] && keys.low[first] == keys.low[second] &&
          keys.high[first] == keys.high[second]) {
        char text[64];
        std::snprintf(text, sizeof text, "set %04x ways %d and %d", keys.set, first, second);
        if (!keys.duplicates++) keys.first = text;
        h.error("set %04x ways %d and %d are valid with one key, low tag %016llx, high tag %010llx", keys.set,
                first, second, (unsigned long long)keys.low[first], (unsigned long long)keys.high[first]);
      }
  }
}

void tb_way_keys_report() {
  std::printf("%s: one key a set, %d sets checked, %d valid ways, %d pairs of valid ways with one key%s%s\n",
              h.test.c_str(), way_keys.sets, way_keys.ways, way_keys.duplicates,
              way_keys.duplicates ? ", the first in " : "", way_keys.first.c_str());
  if (size_t(way_keys.sets) != h.written_sets.size())
    h.error("one key a set: %d sets checked of %zu compared", way_keys.sets, h.written_sets.size());
}

void tb_compare_sector(int number, const int* words) {
  note_way_keys(number, words);
  if (meter_split(number, words)) return;
  ct::Sector expected;
  uint32_t set;
  std::string name;
  char text[64];
  if ((number >> 19) & 1) {
    set = uint32_t(number) & 0x7FFF;
    expected = h.image.tag_sector(set);
    std::snprintf(text, sizeof text, "tag sector of set %04x", set);
  } else {
    set = (uint32_t(number) >> 4) & 0x7FFF;
    int way = (number >> 2) & 3, sector = number & 3;
    expected = h.image.context_sector(set, way, sector);
    std::snprintf(text, sizeof text, "set %04x way %d sector %d", set, way, sector);
  }
  h.sectors_compared++;

  // a key sector whose creation time is one second behind the model's
  if (!((number >> 19) & 1) && (number & 3) == 1) {
    int differing = 0;
    for (int beat = 0; beat < 8; beat++) {
      uint32_t want = uint32_t(expected[4 * beat]) | uint32_t(expected[4 * beat + 1]) << 8 |
                      uint32_t(expected[4 * beat + 2]) << 16 | uint32_t(expected[4 * beat + 3]) << 24;
      if (uint32_t(words[beat]) != want) differing |= 1 << beat;
      if (beat == 4 && uint32_t(words[beat]) + 1 != want) differing |= 1 << 8;
    }
    if (differing == 1 << 4) h.creation_mismatches++;
  }

  for (int beat = 0; beat < 8; beat++) {
    uint32_t want = uint32_t(expected[4 * beat]) | uint32_t(expected[4 * beat + 1]) << 8 |
                    uint32_t(expected[4 * beat + 2]) << 16 | uint32_t(expected[4 * beat + 3]) << 24;
    if (uint32_t(words[beat]) != want) {
      h.sector_mismatches++;
      h.error("%s beat %d: SDRAM %08x, model %08x", text, beat, uint32_t(words[beat]), want);
      return;
    }
  }
}

// A preset takes the lowest free way of the flow's set, as an allocation
// would, with the profile that PORT_PROFILE gives its port, full buckets and
// the seconds and units of this moment, so only its counts and totals differ
// from a context that its first frame had started. An idle preset was created
// and last seen that many seconds before this moment.
int tb_preset_begin(int now, int units) {
  h.preset_sectors.clear();
  if (h.current_preset < 0) return 0;
  Preset& preset = h.presets[size_t(h.current_preset)];
  h.current_preset = -1;
  if (!h.settings.meter) {
    h.error("line %d: preset on the firewall image", preset.line);
    return 0;
  }
  uint32_t set = ct::set_of(preset.mkey);
  if (h.image.find_way(preset.mkey) >= 0) {
    h.error("line %d: preset of a key that holds a context", preset.line);
    return 0;
  }
  int way = -1;
  for (int candidate = ct::WAYS - 1; candidate >= 0; candidate--)
    if (!h.image.way_valid(set, candidate)) way = candidate;
  if (way < 0) {
    h.error("line %d: preset into set %04x, whose ways are all valid", preset.line, set);
    return 0;
  }

  ct::Sector tag = h.image.tag_sector(set);
  ct::set_sector_bits(tag, 64 * way, 63, ct::tag_low_of(preset.mkey));
  ct::set_sector_bits(tag, 64 * way + 63, 1, 1);

  ct::Sector key{};
  ct::set_sector_bits(key, 0, 64, uint64_t(preset.mkey));
  ct::set_sector_bits(key, 64, 53, uint64_t(preset.mkey >> 64));
  uint32_t seen = uint32_t(now) - preset.idle;
  ct::set_sector_bits(key, 128, 32, seen);

  ct::MeterFields hot;
  hot.tag_high = ct::tag_high_of(preset.mkey);
  hot.tag_vlan = ct::tag_vlan_of(preset.mkey);
  hot.profile = int((h.settings.port_profile >> (4 * preset.port)) & 0xF);
  hot.in_use = preset.in_use;
  hot.last_seen = uint16_t(seen);
  hot.packets = uint32_t(preset.counts.packets);
  hot.bytes = preset.counts.bytes;
  hot.yellow = uint32_t(preset.counts.yellow);
  hot.red = uint32_t(preset.counts.red);
  hot.committed = h.settings.profile[hot.profile].committed_burst & 0xFFFFFF;
  hot.peak = h.settings.profile[hot.profile].peak_burst & 0xFFFFFF;
  hot.update_time = uint32_t(units) & 0xFFFFFF;

  const int base = int(set << 4 | uint32_t(way) << 2);
  h.preset_sectors = {{int(1u << 19 | set), tag},
                      {base + 1, key},
                      {base + 3, ct::Sector{}},
                      {base + 2, ct::pack_totals(preset.moved)},
                      {base + 0, ct::pack_meter(hot)}};
  h.image.load_tag_sector(set, tag);
  for (size_t index = 1; index < h.preset_sectors.size(); index++)
    h.image.load_context_sector(set, way, h.preset_sectors[index].first & 3, h.preset_sectors[index].second);
  preset.seconds = uint32_t(now);
  std::printf("%s: line %d presets set %04x way %d at second %u, unit %u, last seen at second %u\n", h.test.c_str(),
              preset.line, set, way, uint32_t(now), uint32_t(units) & 0xFFFFFF, seen);
  return int(h.preset_sectors.size());
}

void tb_preset_sector(int index, int* number, int* words) {
  const auto& entry = h.preset_sectors[size_t(index)];
  *number = entry.first;
  for (int beat = 0; beat < 8; beat++) words[beat] = int(sector_word(entry.second, beat));
}

void tb_host_result(int write, int address, int data, int status) {
  uint32_t where = uint32_t(address) & 0xFFFFFF;
  int drain_step = h.drain_step;
  h.drain_step = 0;
  int late_word = h.late_word;
  h.late_word = -1;
  if (late_word >= 0 && (write || status != 0xA1))
    h.error("late_counts read of %06x answered with status %02x", where, status);
  else if (late_word >= 0)
    late_result(late_word, uint32_t(data));
  if (drain_step && h.settings.meter) {
    drain_result(drain_step, write != 0, where, uint32_t(data), status);
    return;
  }
  RegisterInfo info = register_info(where);
  int expected_status = !write || info.writable ? 0xA1 : 0xA4;
  const Command* expectation = h.host_expectation;
  h.host_expectation = nullptr;
  if (expectation && expectation->refused) {
    info.writable = false;
    expected_status = 0xA4;
  }

  // RECORD_POP is taken only with the number of the head record
  bool pop_write = write && h.settings.meter && where == 0x001118;
  if (pop_write) {
    uint32_t number = uint32_t(data);
    bool head = h.image.records_waiting() > 0 && h.image.record_word(14) == number;
    if (h.pop_undecided && h.pop_undecided_number == number && head) {
      // a refusal here means that the cut pop took the record
      h.pop_undecided = false;
      if (status != 0xA1 && status != 0xA4) {
        h.error("RECORD_POP of record %u after a cut pop, status %02x", number, status);
        return;
      }
      std::printf("%s: RECORD_POP of record %u repeated after a cut pop, %s\n", h.test.c_str(), number,
                  status == 0xA4 ? "refused because the cut pop had taken it" : "taken");
      h.image.record_pop(number);
      h.records_popped++;
      return;
    }
    if (expectation && expectation->refused && head)
      h.error("line %d: RECORD_POP of %u is to be refused, and the model's head record has that number",
              expectation->line, number);
    info.writable = head;
    expected_status = head ? 0xA1 : 0xA4;
  }

  if (expectation && expectation->checked) {
    uint32_t value = uint32_t(data) & expectation->mask;
    if (expectation->above && value <= expectation->expect)
      h.error("line %d: %06x reads %08x, expected above %08x under mask %08x", expectation->line, where,
              uint32_t(data), expectation->expect, expectation->mask);
    if (!expectation->above && value != expectation->expect)
      h.error("line %d: %06x reads %08x, expected %08x under mask %08x", expectation->line, where, uint32_t(data),
              expectation->expect, expectation->mask);
  }
  if (status != expected_status && expectation) {
    h.error("line %d: host %s %06x status %02x, expected %02x", expectation->line, write ? "write" : "read", where,
            status, expected_status);
    return;
  }
  if (status != expected_status) {
    h.error("host %s %06x status %02x, expected %02x", write ? "write" : "read", where, status,
            expected_status);
    return;
  }
  if (write) {
    if (info.writable && info.readable_value) h.registers[where] = uint32_t(data) & info.mask;
    if (info.writable && h.settings.meter && where >= 0x001000 && where < 0x00110C) meter_write(where, uint32_t(data));
    if (pop_write && h.image.record_pop(uint32_t(data))) h.records_popped++;
    else if (pop_write) h.pops_refused++;
    h.maybe_written.erase(where);
    return;
  }

  // the image decides the model's engine, before the first frame
  if (where == 0x004) {
    bool meter = (uint32_t(data) >> 8) & 1;
    if (meter != h.needs_meter && h.image_register == 0)
      h.error("the case runs on the %s image, and IMAGE reads %08x", h.needs_meter ? "meter" : "firewall",
              uint32_t(data));
    if (meter && !h.settings.meter) {
      h.settings.meter = true;
      h.image = ct::ColdImage(h.settings);
    }
    h.image_register = uint32_t(data);
  }

  // the record queue against the model's
  if (h.settings.meter && where == 0x001110) {
    uint32_t waiting = h.image.records_waiting();
    uint32_t value = uint32_t(data) & 0x1FF;
    if (h.pop_undecided && waiting > 0 && value == waiting - 1) {
      std::printf("%s: RECORD_STATUS shows that the cut pop of record %u took it\n", h.test.c_str(),
                  h.pop_undecided_number);
      h.image.record_pop(h.pop_undecided_number);
      h.records_popped++;
      h.pop_undecided = false;
    } else if (value != waiting) {
      h.error("RECORD_STATUS reads %u, the model's queue holds %u records", value, waiting);
    }
  }
  if (h.settings.meter && where == 0x001114)
    std::printf("%s: RECORD_HOLD reads %u\n", h.test.c_str(), uint32_t(data));
  if (h.settings.meter && where == 0x001160 && uint32_t(data) != h.image.records_queued())
    h.error("RECORDS reads %u, the model has queued %u records", uint32_t(data), h.image.records_queued());
  if (h.settings.meter && where >= 0x001120 && where < 0x001160) {
    int word = int(where - 0x001120) / 4;
    uint32_t want = h.image.record_word(word);
    if (uint32_t(data) != want)
      h.error("RECORD_%d reads %08x, the model's head record (of %u waiting) has %08x", word, uint32_t(data),
              h.image.records_waiting(), want);
    if (word == 14) h.last_record_number = uint32_t(data);
    if (word == 15 && h.image.records_waiting() == 0) h.empty_reads++;
    else if (word == 15 && !h.records_compared.insert(h.last_record_number).second) h.records_repeated++;
    if (word < 4) h.record_key_words[word] = uint32_t(data);
    if (word == 3 && h.record_vlan >= 0) check_record_vlan();
  }
  if (where == 0x08C && uint32_t(data) != h.image.aged())
    h.error("AGED reads %u, the model has removed %u contexts by aging", uint32_t(data), h.image.aged());
  auto maybe = h.maybe_written.find(where);
  if (maybe != h.maybe_written.end()) {
    uint32_t value = uint32_t(data) & info.mask;
    if (value == maybe->second || value == h.registers[where])
      std::printf("%s: register %06x reads %08x after a cut write, which %s\n", h.test.c_str(), where, value,
                  value == maybe->second && value != h.registers[where] ? "took effect" : "left it unchanged");
    else
      h.error("register %06x reads %08x after a cut write, expected %08x or %08x", where, value, h.registers[where],
              maybe->second);
    h.registers[where] = value;
    h.maybe_written.erase(maybe);
    return;
  }
  if (!info.listed && data != 0) h.error("unlisted address %06x reads %08x", where, uint32_t(data));
  if (info.listed && info.readable_value && h.registers.count(where) &&
      (uint32_t(data) & info.mask) != h.registers[where])
    h.error("register %06x reads %08x, expected %08x", where, uint32_t(data), h.registers[where]);
}

void tb_counter(int port, int index, long long value) {
  uint64_t expected = h.counters[port][index];
  if (index >= 22) expected = 0;
  if (index == 22) return;
  if (index <= 5 && h.counter_slack[port][index] > 0) {
    if (uint64_t(value) < expected || uint64_t(value) > expected + h.counter_slack[port][index])
      h.error("counter %d of port %d is %llu, expected %llu to %llu", index, port, (unsigned long long)value,
              (unsigned long long)expected, (unsigned long long)(expected + h.counter_slack[port][index]));
    return;
  }
  if (h.port_restarts[port] > 0 && (index == 4 || index == 23)) {
    std::printf("%s: counter %d of port %d is %llu after %d restarts\n", h.test.c_str(), index, port,
                (unsigned long long)value, h.port_restarts[port]);
    return;
  }
  if (uint64_t(value) != expected)
    h.error("counter %d of port %d is %llu, expected %llu", index, port, (unsigned long long)value,
            (unsigned long long)expected);
}

// every OP_AGE that found its context decides expiry as the model does, and
// the aging tag write frees exactly the ways that the model expires
void tb_age_result(int bank, long long cycle, const int* fields, int present, int expired, int now) {
  h.age_operations++;
  ct::u128 mkey = request_from(fields).mkey;
  uint32_t set = ct::set_of(mkey);
  if (bank != int(mkey & 3)) h.error("OP_AGE of key %s ran in bank %d", ct::hex(mkey).c_str(), bank);
  int way = aging_way(set, mkey);
  if (way < 0) {
    h.error("OP_AGE at cycle %lld for key %s, which holds no way of set %04x in the model", cycle,
            ct::hex(mkey).c_str(), set);
    return;
  }
  auto& records = h.aging[set];
  if (records.count(way))
    h.error("OP_AGE of set %04x way %d at cycle %lld, again before the aging tag write", set, way, cycle);

  Harness::AgeRecord& record = records[way];
  record.present = present != 0;
  record.expired = expired != 0;
  record.model_expired = h.image.expired(set, way, uint32_t(now));
  record.now = now;
  record.cycle = cycle;
  if (!present) h.absent_ages++;
  if (present && record.expired != record.model_expired)
    h.error("OP_AGE of set %04x way %d at cycle %lld: design %s, model %s (%s)", set, way, cycle,
            expired ? "expired" : "live", record.model_expired ? "expired" : "live",
            age_state(set, way, now).c_str());
  if (h.verbose)
    std::printf("%s: cycle %lld OP_AGE set %04x way %d, %s\n", h.test.c_str(), cycle, set, way,
                !present ? "not present" : expired ? "expired" : "live");
}

void tb_age_tag_write(long long cycle, int set_number, int expired_ways, int now) {
  uint32_t set = uint32_t(set_number) & 0x7FFF;
  h.age_tag_writes++;
  std::map<int, Harness::AgeRecord> records;
  auto found = h.aging.find(set);
  if (found != h.aging.end()) {
    records.swap(found->second);
    h.aging.erase(found);
  }

  for (int way = 0; way < ct::WAYS; way++) {
    bool freed = (expired_ways >> way) & 1;
    if (!h.image.way_valid(set, way)) {
      if (freed)
        h.error("aging tag write of set %04x at cycle %lld frees way %d, which the model holds free", set, cycle,
                way);
      continue;
    }

    // a way that was not hot is decided when its hot sector arrives, which
    // may fall in the second before the tag write
    bool model_expired, also_legal;
    auto record = records.find(way);
    if (record == records.end()) {
      h.error("aging tag write of set %04x at cycle %lld, and valid way %d had no OP_AGE", set, cycle, way);
      model_expired = also_legal = h.image.expired(set, way, uint32_t(now));
    } else if (record->second.present) {
      model_expired = also_legal = record->second.model_expired;
    } else {
      model_expired = h.image.expired(set, way, uint32_t(now));
      also_legal = h.image.expired(set, way, uint32_t(now - 1));
    }

    bool removed = model_expired;
    if (freed == model_expired || freed == also_legal) removed = freed;
    else if (freed)
      h.error("aging tag write of set %04x at cycle %lld frees way %d, which the model thinks is live (%s)", set,
              cycle, way, age_state(set, way, now).c_str());
    else
      h.error("aging tag write of set %04x at cycle %lld keeps way %d, which the model expires (%s)", set, cycle,
              way, age_state(set, way, now).c_str());
    if (h.verbose)
      std::printf("%s: cycle %lld aging tag write set %04x way %d %s\n", h.test.c_str(), cycle, set, way,
                  removed ? "freed" : "kept");
    if (!removed) continue;
    if (!h.settings.meter) {
      h.image.release(set, way);
      continue;
    }

    // no record is lost to a full queue
    uint32_t overflows = h.image.record_overflows();
    h.image.release(set, way, uint32_t(now));
    if (h.image.record_overflows() != overflows)
      h.error("aging tag write of set %04x at cycle %lld frees way %d with %u records in the queue", set, cycle, way,
              h.image.records_waiting() - 1);
  }
  if (h.settings.meter) settle_drained();
}

void tb_expect_verdicts(int index) {
  const Harness::VerdictStep& step = h.verdict_steps[size_t(index)];
  uint64_t given[14];
  std::printf("%s: verdicts of the step checked at line %d:", h.test.c_str(), step.line);
  for (int reason = 0; reason < 14; reason++) {
    given[reason] = h.verdict_totals[reason] - h.verdict_base[reason];
    h.verdict_base[reason] = h.verdict_totals[reason];
    if (given[reason]) std::printf(" %d:%llu", reason, (unsigned long long)given[reason]);
  }
  std::printf("\n");
  for (int reason = 0; reason < 14; reason++) {
    auto expected = step.counts.find(reason);
    if (expected != step.counts.end()) {
      if (expected->second != UINT64_MAX && given[reason] != expected->second)
        h.error("line %d: %llu verdicts with reason %d, expected %llu", step.line,
                (unsigned long long)given[reason], reason, (unsigned long long)expected->second);
    } else if (policy_reason(reason) && given[reason]) {
      h.error("line %d: %llu verdicts with policy reason %d, none expected", step.line,
              (unsigned long long)given[reason], reason);
    }
  }
}

// the refused frame is the last one that ended on the port, and it gets no request
void tb_frame_refused(int port, double now) {
  h.refused[port]++;
  h.counters[port][4]++;
  const std::vector<int>& order = h.sent_order[port];
  for (size_t k = order.size(); k-- > 0;) {
    Frame& frame = h.frames[order[k]];
    if (!frame.sent) continue;
    auto position = std::find(h.good[port].begin(), h.good[port].end(), order[k]);
    if (frame.bad || frame.refused || position == h.good[port].end() ||
        size_t(position - h.good[port].begin()) < h.requests_seen[port]) {
      h.error("port %d refused a frame at %.0f ns, and line %d's frame has a request or is not good", port, now,
              frame.line);
      return;
    }
    frame.refused = true;
    h.good[port].erase(position);
    if (h.verbose) std::printf("%s: line %d refused on port %d at %.0f ns\n", h.test.c_str(), frame.line, port, now);
    return;
  }
  h.error("port %d refused a frame at %.0f ns before any frame ended", port, now);
}

void tb_move_races(int write_backs, int buffer_reads) {
  h.move_write_backs = write_backs;
  h.move_buffer_reads = buffer_reads;
  std::printf("%s: totals moves, %d contexts written back while their move's read was outstanding, %d move reads "
              "answered by the write-back buffer\n", h.test.c_str(), write_backs, buffer_reads);
}

void tb_buffer_answer(long long cycle) {
  h.buffer_answers++;
  if (h.verbose) std::printf("%s: write-back buffer answer at cycle %lld\n", h.test.c_str(), cycle);
}

void tb_miss_service(int entry, double start, double tag_data, double hot_read, double finish, int alone) {
  double time = finish - start;
  if (h.verbose)
    std::printf("%.0f: miss entry %d served in %.0f ns (tag data %.0f, hot read %.0f, hot data %.0f)%s\n", finish,
                entry, time, tag_data - start, hot_read - tag_data, finish - hot_read, alone ? ", alone" : "");
  if (!alone) {
    h.misses_shared++;
    h.miss_shared_worst = std::max(h.miss_shared_worst, time);
    return;
  }
  h.misses_alone++;
  h.miss_alone_total += time;
  h.miss_alone_worst = std::max(h.miss_alone_worst, time);
  if (h.miss_limit > 0 && time > h.miss_limit)
    h.error("miss of entry %d served alone in %.0f ns, tag read at %.0f ns, limit %.0f ns", entry, time, start,
            h.miss_limit);
}

// the frame path of a port was reset on either side
void tb_port_reset(int port, int asserted, double now) {
  if (asserted && !h.port_down[port]) {
    h.port_down_at[port] = now;
    for (size_t k = h.egress_next[port]; k < h.good[port].size(); k++) {
      Frame& frame = h.frames[h.good[port][k]];
      if (!frame.egressed) frame.at_risk = true;
    }
  }
  if (!asserted && h.port_down[port]) h.port_up_at[port] = now;
  h.port_down[port] = asserted != 0;
}

void tb_transmit_reset(int asserted, double now) {
  h.transmit_reset_high = asserted != 0;
  if (!asserted) return;
  h.transmit_reset_at = now;
  for (int port = 0; port < 4; port++) h.bytes_at_transmit_reset[port] = h.egress_bytes[port].size();
}

void tb_register_reset(double now) {
  h.register_reset_at = now;
  for (int port = 0; port < 4; port++) h.bytes_at_register_reset[port] = h.egress_bytes[port].size();
}

void tb_rx_reset(int port, int asserted, double now) {
  if (asserted && !h.rx_down[port])
    for (int index = 0; index < 5; index++) h.counters[port][index] = 0;
  if (!asserted && h.rx_down[port]) h.rx_up_at[port] = now;
  h.rx_down[port] = asserted != 0;
}

// The new epoch of a port begins. Every frame that began before the frame path
// left reset may be lost; the first request of the epoch tells which were not.
void tb_port_restart(int port, int epoch, double now) {
  h.current_epoch[port] = epoch;
  h.expected_epoch[port] = epoch;
  if (h.first_send < 0) return;
  h.port_restarts[port]++;
  std::printf("%s: port %d restarted in epoch %d at %.0f ns, frame path reset from %.0f to %.0f ns\n",
              h.test.c_str(), port, epoch, now, h.port_down_at[port], h.port_up_at[port]);
  for (size_t k = h.egress_next[port]; k < h.good[port].size(); k++) {
    Frame& frame = h.frames[h.good[port][k]];
    double start = frame.start >= 0 ? frame.start : frame.planned_start;
    if (!frame.egressed && start < h.port_up_at[port] + 8.0) frame.at_risk = true;
  }
  h.verdicts_seen[port] = std::max(h.verdicts_seen[port], h.requests_seen[port]);
  h.resync[port] = true;
}

void resync_port(int port, const int* fields) {
  h.resync[port] = false;
  ct::Request request = request_from(fields);
  std::string difference;
  size_t match = h.requests_seen[port];
  while (match < h.good[port].size() && !same_request(request, h.frames[h.good[port][match]].request, difference))
    match++;
  if (match >= h.good[port].size()) {
    h.error("port %d's first request after its restart matches no frame sent since", port);
    return;
  }
  for (size_t k = h.requests_seen[port]; k < match; k++) {
    Frame& frame = h.frames[h.good[port][k]];
    double start = frame.start >= 0 ? frame.start : frame.planned_start;
    frame.at_risk = true;
    if (start >= h.port_up_at[port] + 8.0)
      h.error("line %d: frame began %.0f ns after port %d's frame path left reset and was lost", frame.line,
              start - h.port_up_at[port], port);
  }
  for (size_t k = match; k < h.good[port].size(); k++) h.frames[h.good[port][k]].at_risk = false;
  h.requests_seen[port] = match;
  h.verdicts_seen[port] = match;
  h.sequence_base[port] = match;
}

// board reset or loss of lock: registers, counters and the cold tier start afresh
void tb_whole_reset(double now) {
  h.whole_resets++;
  h.whole_reset_at = now;
  std::printf("%s: whole design reset at %.0f ns\n", h.test.c_str(), now);
  reset_registers();
  h.maybe_written.clear();
  for (int port = 0; port < 4; port++) {
    for (int index = 0; index < 24; index++) h.counters[port][index] = 0;
    h.counter_slack[port][5] = 0;
  }
  h.image = ct::ColdImage(h.settings);
  h.last_key_activity.clear();
  for (int port = 0; port < 4; port++) h.deadline_mark[port] = h.late_mark[port] = 0;
}

void tb_host_in_reset(int write, int address, int data, int status) {
  uint32_t where = uint32_t(address) & 0xFFFFFF;
  std::printf("%s: host %s %06x during a reset of the register block, status %02x\n", h.test.c_str(),
              write ? "write" : "read", where, status);
  if (status != 0xA2 && status != 0xA1)
    h.error("host %s %06x during a reset of the register block, status %02x", write ? "write" : "read", where,
            status);
  if (status == 0xA2 && !write && data != 0)
    h.error("host read %06x answered in reset with data %08x", where, uint32_t(data));
}

// a write whose request may have risen before chip select did may or may not take effect
void tb_host_cut(int write, int address, int data, int clocks) {
  uint32_t where = uint32_t(address) & 0xFFFFFF;
  RegisterInfo info = register_info(where);
  if (write && clocks >= 17 && info.writable && info.readable_value)
    h.maybe_written[where] = uint32_t(data) & info.mask;
  if (write && clocks >= 17 && h.settings.meter && where == 0x001118) {
    h.pop_undecided = true;
    h.pop_undecided_number = uint32_t(data);
  }
}

void tb_intake_blocked(long long cycles) { h.intake_blocked = cycles; }

int tb_finish(double now) {
  int passed = 0, dropped = 0, frames_sent = 0;
  int lost[4] = {0, 0, 0, 0};
  if (h.intake_deadline) {
    std::printf("%s: intake deadline checked on %d verdicts, worst %lld cycles after the request was shown, "
                "requests held at a full intake for %lld port cycles\n", h.test.c_str(), h.intake_checked,
                h.intake_worst, h.intake_blocked);
    if (h.intake_blocked == 0) h.error("intake_deadline set, and no request waited at a full intake");
  }
  if (h.miss_limit > 0 && h.misses_alone == 0) h.error("miss_limit set, and no miss was served alone");
  for (int reason = 0; reason < 14; reason++) {
    uint64_t given = h.verdict_totals[reason] - h.verdict_base[reason];
    if (policy_reason(reason) && given)
      h.error("%llu verdicts with policy reason %d after the last expect_verdicts step",
              (unsigned long long)given, reason);
  }
  for (int port = 0; port < 4; port++) {
    if (h.refused[port] && h.expected_refused[port] < 0)
      h.error("port %d refused %d frames, and the case expects none", port, h.refused[port]);
    else if (h.expected_refused[port] >= 0 && h.refused[port] != h.expected_refused[port])
      h.error("port %d refused %d frames, expected %d", port, h.refused[port], h.expected_refused[port]);
  }
  if (h.cut_pending)
    h.error("restart_in_write raised the restart request, and the engine never left a reset after it");
  if (h.needs_move_write_back && h.move_write_backs == 0)
    h.error("needs move_write_back, and no context was written back while its move's read was outstanding");
  if (h.needs_move_buffer_read && h.move_buffer_reads == 0)
    h.error("needs move_buffer_read, and the write-back buffer answered no move's read");
  if (h.needs_buffer_answers && h.buffer_answers == 0)
    h.error("needs buffer answers, and the write-back buffer answered no read");
  if (h.needs_aging && h.age_operations == 0) h.error("needs aging, and no OP_AGE reached a bank");
  for (const auto& held : h.aging)
    std::printf("%s: set %04x has %zu OP_AGE results and no aging tag write yet\n", h.test.c_str(), held.first,
                held.second.size());
  if (h.age_operations + h.age_tag_writes > 0)
    std::printf("%s: aging %d OP_AGE (%d not present), %d set scans ended, %u contexts removed\n", h.test.c_str(),
                h.age_operations, h.absent_ages, h.age_tag_writes, h.image.aged());
  if (h.needs_meter && !(h.image_register & 0x100))
    h.error("needs the meter image, and IMAGE reads %08x", h.image_register);
  for (int port = 0; port < 4; port++) {
    if (!h.queue[port].empty()) h.error("port %d still has %zu frames to send", port, h.queue[port].size());
    for (int index : h.sent_order[port]) {
      const Frame& frame = h.frames[index];
      frames_sent++;
      if (h.loopback) {
        if (!frame.egressed) h.error("line %d: frame never came back", frame.line);
        continue;
      }
      if (frame.bad || frame.refused) continue;
      if ((frame.at_risk || frame.lost) && !(frame.has_verdict && frame.pass && frame.egressed)) {
        lost[port]++;
        continue;
      }
      if (!frame.has_verdict) {
        h.error("line %d: frame on port %d has no verdict", frame.line, port);
        continue;
      }
      if (frame.pass) passed++;
      else dropped++;
      if (frame.pass && !frame.egressed) h.error("line %d: passed frame never left port %d", frame.line, port ^ 1);
    }
  }
  for (int port = 0; port < 4; port++)
    if (h.expected_restarts[port] >= 0 && h.port_restarts[port] != h.expected_restarts[port])
      h.error("port %d restarted %d times, expected %d", port, h.port_restarts[port], h.expected_restarts[port]);
  for (int index : h.engine_pass_frames) {
    const Frame& frame = h.frames[index];
    if (!frame.has_verdict || !frame.pass || frame.reason > ct::REASON_PICKED_UP)
      h.error("line %d: test lookup has %s, expected an engine verdict that passes", frame.line,
              frame.has_verdict ? "another verdict" : "no verdict");
    else
      std::printf("%s: test lookup of line %d passed by the engine, reason %d, %lld cycles after its request\n",
                  h.test.c_str(), frame.line, frame.reason, (long long)(frame.verdict_cycle - frame.request_cycle));
  }
  for (int port = 0; port < 4; port++)
    if (h.port_restarts[port] > 0 || lost[port] > 0)
      std::printf("%s: port %d restarted %d times, %d frames lost in restarts\n", h.test.c_str(), port,
                  h.port_restarts[port], lost[port]);
  report_ports();
  std::printf("%s: verdict reasons", h.test.c_str());
  for (int reason = 0; reason < 14; reason++) {
    uint64_t count = 0;
    for (int port = 0; port < 4; port++) count += h.counters[port][8 + reason];
    if (count) std::printf(" %d:%llu", reason, (unsigned long long)count);
  }
  std::printf("\n");
  for (int reason : h.expected_reasons) {
    uint64_t count = 0;
    for (int port = 0; port < 4; port++) count += h.counters[port][8 + reason];
    if (!count) h.error("no verdict with reason %d", reason);
  }
  double seconds = (h.last_send - h.first_send) * 1e-9;
  std::printf("%s: %d frames sent, %d passed, %d dropped, %d evaluations, %d cold-unit policy verdicts, "
              "%d deadline verdicts, %d sectors compared\n",
              h.test.c_str(), frames_sent, passed, dropped, h.engine_evaluations, h.policy_verdicts,
              h.deadline_verdicts, h.sectors_compared);
  if (seconds > 0)
    std::printf("%s: offered %.1f Mb/s in %.1f us, worst 1518-byte crossing %.0f ns over %d frames, "
                "worst 1522-byte tagged crossing %.0f ns over %d frames\n",
                h.test.c_str(), h.bytes_in * 8 / seconds / 1e6, seconds * 1e6, h.worst_crossing, h.long_frames,
                h.worst_tagged_crossing, h.tagged_long_frames);
  for (const auto* crossings : {&h.long_crossings, &h.tagged_crossings}) {
    if (crossings->empty()) continue;
    std::vector<double> sorted = *crossings;
    std::sort(sorted.begin(), sorted.end());
    size_t rank = (sorted.size() * 999 + 999) / 1000;
    std::printf("%s: %s crossings over %zu frames: worst %.0f ns, 99.9th percentile %.0f ns, median %.0f ns, "
                "limit 20000 ns\n",
                h.test.c_str(), crossings == &h.long_crossings ? "1518-byte" : "1522-byte tagged", sorted.size(),
                sorted.back(), sorted[rank - 1], sorted[sorted.size() / 2]);
  }
  if (h.mark_time >= 0 && h.marked_last_send > h.marked_first_send) {
    double offered = h.marked_last_send - h.marked_first_send;
    double forwarded = h.marked_last_egress - h.marked_first_egress;
    std::printf("%s: after the mark, offered %.1f Mb/s over %.1f us, forwarded %.1f Mb/s over %.1f us, "
                "%llu of %llu frames offered tagged\n",
                h.test.c_str(), h.marked_bytes_in * 8 / offered * 1e3, offered * 1e-3,
                forwarded > 0 ? h.marked_bytes_out * 8 / forwarded * 1e3 : 0.0, forwarded * 1e-3,
                (unsigned long long)h.marked_tagged_in, (unsigned long long)h.marked_frames_in);
    for (int kind = 0; kind < 7; kind++)
      if (h.marked_kind_in[kind])
        std::printf("%s: after the mark, %llu frames offered %s, %llu of them giants\n", h.test.c_str(),
                    (unsigned long long)h.marked_kind_in[kind], tag_kind_names[kind],
                    (unsigned long long)h.marked_kind_giants[kind]);
  }
  for (const auto& [group, crossings] : h.kind_crossings) {
    std::vector<double> sorted = crossings;
    std::sort(sorted.begin(), sorted.end());
    size_t rank = (sorted.size() * 999 + 999) / 1000;
    std::printf("%s: %zu-byte %s crossings over %zu frames: worst %.0f ns, 99.9th percentile %.0f ns, median "
                "%.0f ns, limit 20000 ns\n", h.test.c_str(), group.second, tag_kind_names[group.first],
                sorted.size(), sorted.back(), sorted[rank - 1], sorted[sorted.size() / 2]);
  }
  std::printf("%s: image compare %d sectors, %d differ, %d of them only by a creation time one second early\n",
              h.test.c_str(), h.sectors_compared, h.sector_mismatches, h.creation_mismatches);
  if (h.settings.meter) {
    std::printf("%s: meter, %d contexts compared as splits of their totals\n", h.test.c_str(), h.split_checks);
    std::printf("%s: flow records, %u queued by the model, %zu read whole and compared with the model's record of "
                "their number, %d of them read again, %d reads of an empty queue, %d pops taken, %d refused, %u "
                "waiting at the end\n", h.test.c_str(), h.image.records_queued(), h.records_compared.size(),
                h.records_repeated, h.empty_reads, h.records_popped, h.pops_refused, h.image.records_waiting());
    if (h.drain_polls)
      std::printf("%s: record drain while the scan runs, %d polls, %d of them finding records, at most %u records "
                  "shown, %d records read before the model had queued them\n", h.test.c_str(), h.drain_polls,
                  h.drain_polls_nonzero, h.drain_shown_peak, h.records_read_ahead);
    for (const auto& unmatched : h.drain_unmatched)
      h.error("record %u was read, and the model never queued it", unmatched.first);
    for (uint32_t number : h.pops_ahead) h.error("RECORD_POP of record %u was taken, and the model never queued it", number);
    if (h.expect_records_drained && (h.records_compared.size() != h.image.records_queued() ||
                                     uint32_t(h.records_popped) != h.image.records_queued() || h.records_repeated))
      h.error("expect_records_drained: %zu records read and compared, %d read again and %d popped, against %u queued "
              "by the model", h.records_compared.size(), h.records_repeated, h.records_popped,
              h.image.records_queued());
  }
  if (h.pop_undecided) h.error("RECORD_POP of record %u was cut and never decided", h.pop_undecided_number);
  double egress_seconds = (h.last_egress - h.first_egress) * 1e-9;
  if (egress_seconds > 0)
    std::printf("%s: forwarded %.1f Mb/s in %.1f us on the four egress ports\n", h.test.c_str(),
                h.bytes_out * 8 / egress_seconds / 1e6, egress_seconds * 1e6);
  if (h.misses_alone + h.misses_shared > 0)
    std::printf("%s: misses served alone %d, worst %.0f ns, mean %.0f ns, with other sdram traffic %d, worst %.0f ns\n",
                h.test.c_str(), h.misses_alone, h.miss_alone_worst,
                h.misses_alone ? h.miss_alone_total / h.misses_alone : 0.0, h.misses_shared, h.miss_shared_worst);
  if (h.engine_restarts > 0)
    std::printf("%s: %d engine restarts, %d frames lost in flight, %d sectors reloaded from the SDRAM\n",
                h.test.c_str(), h.engine_restarts, h.frames_lost, h.sectors_loaded);
  std::printf("%s: simulated to %.0f ns, %d errors\n", h.test.c_str(), now, h.errors);
  return h.errors;
}

}  // extern "C"
