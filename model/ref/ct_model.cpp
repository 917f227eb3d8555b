#include "ct_model.h"

#include <algorithm>
#include <sstream>
#include <stdexcept>

namespace ct {

namespace {

u128 low_mask(int width) { return width >= 128 ? ~u128(0) : (u128(1) << width) - 1; }

bool after(uint32_t a, uint32_t b) { return int32_t(a - b) > 0; }
bool after_eq(uint32_t a, uint32_t b) { return int32_t(a - b) >= 0; }
bool before_eq(uint32_t a, uint32_t b) { return int32_t(a - b) <= 0; }

}  // namespace

// key and mix

int key_width(const Settings& settings) { return settings.vlan_key ? KEY_BITS_VLAN : KEY_BITS; }

u128 make_key(uint32_t source_address, uint16_t source_port, uint32_t destination_address,
              uint16_t destination_port, int protocol, int link, int vlan_id,
              const Settings& settings, int& side) {
  uint64_t source = (uint64_t(source_address) << 16) | source_port;
  uint64_t destination = (uint64_t(destination_address) << 16) | destination_port;

  // equal endpoints count the source as the lower one
  side = destination < source ? 1 : 0;
  uint64_t lower = side ? destination : source;
  uint64_t higher = side ? source : destination;

  u128 key = u128(higher & 0xFFFF);
  key |= u128(lower & 0xFFFF) << 16;
  key |= u128(higher >> 16) << 32;
  key |= u128(lower >> 16) << 64;
  key |= u128(protocol & 0xFF) << 96;
  key |= u128(link & 1) << 104;
  if (settings.vlan_key) key |= u128(vlan_id & 0xFFF) << 105;
  return key;
}

u128 mix(u128 key, int width) {
  u128 mask = low_mask(width);
  u128 m = key & mask;
  m ^= m >> 32;
  m ^= (m << 19) & mask;
  m ^= m >> 25;
  m ^= (m << 8) & mask;
  m ^= m >> 36;
  return m;
}

u128 unmix(u128 mixed, int width) {
  u128 mask = low_mask(width);
  u128 x = mixed & mask;
  for (int shift = 36; shift < width; shift *= 2) x ^= x >> shift;
  for (int shift = 8; shift < width; shift *= 2) x ^= (x << shift) & mask;
  for (int shift = 25; shift < width; shift *= 2) x ^= x >> shift;
  for (int shift = 19; shift < width; shift *= 2) x ^= (x << shift) & mask;
  for (int shift = 32; shift < width; shift *= 2) x ^= x >> shift;
  return x;
}

uint32_t set_of(u128 mkey) { return uint32_t(mkey & 0x7FFF); }
uint64_t tag_low_of(u128 mkey) { return uint64_t((mkey >> 15) & low_mask(63)); }
uint32_t tag_high_of(u128 mkey) { return uint32_t((mkey >> 78) & low_mask(27)); }
uint32_t tag_vlan_of(u128 mkey) { return uint32_t((mkey >> 105) & 0xFFF); }

KeyFields split_key(u128 key) {
  KeyFields fields;
  fields.higher_port = uint16_t(key);
  fields.lower_port = uint16_t(key >> 16);
  fields.higher_address = uint32_t(key >> 32);
  fields.lower_address = uint32_t(key >> 64);
  fields.protocol = int((key >> 96) & 0xFF);
  fields.link = int((key >> 104) & 1);
  fields.vlan_id = int((key >> 105) & 0xFFF);
  return fields;
}

// sectors

uint64_t sector_bits(const Sector& sector, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    if ((sector[bit / 8] >> (bit % 8)) & 1) value |= uint64_t(1) << i;
  }
  return value;
}

void set_sector_bits(Sector& sector, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint8_t mask = uint8_t(1u << (bit % 8));
    if ((value >> i) & 1)
      sector[bit / 8] |= mask;
    else
      sector[bit / 8] &= uint8_t(~mask);
  }
}

HotFields unpack_hot(const Sector& sector) {
  HotFields hot;
  hot.tag_high = uint32_t(sector_bits(sector, 0, 27));
  hot.state = int(sector_bits(sector, 27, 4));
  hot.initiator = int(sector_bits(sector, 31, 1));
  hot.last_seen = uint16_t(sector_bits(sector, 32, 16));
  hot.side[0].wscale = int(sector_bits(sector, 48, 4));
  hot.side[1].wscale = int(sector_bits(sector, 52, 4));
  for (int s = 0; s < 2; s++) {
    int base = 56 + 94 * s;
    hot.side[s].end = uint32_t(sector_bits(sector, base, 32));
    hot.side[s].maxend = uint32_t(sector_bits(sector, base + 32, 32));
    hot.side[s].maxwin = uint32_t(sector_bits(sector, base + 64, 30));
  }
  hot.tag_vlan = uint32_t(sector_bits(sector, 244, 12));
  return hot;
}

Sector pack_hot(const HotFields& hot) {
  Sector sector{};
  set_sector_bits(sector, 0, 27, hot.tag_high);
  set_sector_bits(sector, 27, 4, uint64_t(hot.state));
  set_sector_bits(sector, 31, 1, uint64_t(hot.initiator));
  set_sector_bits(sector, 32, 16, hot.last_seen);
  set_sector_bits(sector, 48, 4, uint64_t(hot.side[0].wscale));
  set_sector_bits(sector, 52, 4, uint64_t(hot.side[1].wscale));
  for (int s = 0; s < 2; s++) {
    int base = 56 + 94 * s;
    set_sector_bits(sector, base, 32, hot.side[s].end);
    set_sector_bits(sector, base + 32, 32, hot.side[s].maxend);
    set_sector_bits(sector, base + 64, 30, hot.side[s].maxwin);
  }
  set_sector_bits(sector, 244, 12, hot.tag_vlan);
  return sector;
}

// policies

int segment_class(uint8_t tcp_flags) {
  bool fin = (tcp_flags >> FLAG_FIN) & 1;
  bool syn = (tcp_flags >> FLAG_SYN) & 1;
  bool rst = (tcp_flags >> FLAG_RST) & 1;
  bool ack = (tcp_flags >> FLAG_ACK) & 1;
  if (syn && !fin && !rst) return ack ? SEGMENT_SYNACK : SEGMENT_SYN;
  if (rst && !syn && !fin) return SEGMENT_RST;
  if (!syn && !rst && ack) return fin ? SEGMENT_FIN : SEGMENT_ACK;
  return SEGMENT_INVALID;
}

bool policy_pass(const Settings& settings, int bit) { return (settings.policy >> bit) & 1; }

bool pickup_enabled(const Settings& settings) { return policy_pass(settings, POLICY_PICKUP); }

bool may_allocate(const Request& request, const Settings& settings) {
  if (request.frame_class != CLASS_TCP) return false;
  int segment = segment_class(request.tcp_flags);
  return segment == SEGMENT_SYN || (segment == SEGMENT_ACK && pickup_enabled(settings));
}

Verdict class_policy(const Request& request, const Settings& settings) {
  if (request.frame_class < CLASS_NOT_IPV4 || request.frame_class > CLASS_MALFORMED)
    throw std::invalid_argument("class_policy: frame class " + std::to_string(request.frame_class));
  return {policy_pass(settings, request.frame_class), REASON_POLICY_CLASS};
}

// firewall engine

namespace {

int transition(int state, int segment, bool originator, int sender, bool ack_matches) {
  const int fin_wait = sender ? TCP_FIN_WAIT_1 : TCP_FIN_WAIT_0;
  if (segment == SEGMENT_RST) return TCP_CLOSE;
  switch (state) {
    case TCP_SYN_SENT:
      if (segment == SEGMENT_SYN) return originator ? TCP_SYN_SENT : TCP_SYN_SENT2;
      if (segment == SEGMENT_SYNACK && !originator) return TCP_SYN_RECV;
      return -1;
    case TCP_SYN_SENT2:
      if (segment == SEGMENT_SYN) return TCP_SYN_SENT2;
      if (segment == SEGMENT_SYNACK) return TCP_SYN_RECV;
      return -1;
    case TCP_SYN_RECV:
      if (segment == SEGMENT_SYNACK && !originator) return TCP_SYN_RECV;
      if (segment == SEGMENT_ACK) return TCP_ESTABLISHED;
      if (segment == SEGMENT_FIN) return fin_wait;
      return -1;
    case TCP_ESTABLISHED:
      if (segment == SEGMENT_ACK) return TCP_ESTABLISHED;
      if (segment == SEGMENT_FIN) return fin_wait;
      return -1;
    case TCP_FIN_WAIT_0:
    case TCP_FIN_WAIT_1:
      if (segment == SEGMENT_ACK) return state;
      if (segment == SEGMENT_FIN) return state == fin_wait ? state : TCP_LAST_ACK;
      return -1;
    case TCP_LAST_ACK:
      if (segment == SEGMENT_ACK || segment == SEGMENT_FIN)
        return ack_matches ? TCP_TIME_WAIT : TCP_LAST_ACK;
      return -1;
    case TCP_TIME_WAIT:
      if (segment == SEGMENT_SYN) return TCP_SYN_SENT;
      if (segment == SEGMENT_ACK || segment == SEGMENT_FIN) return TCP_TIME_WAIT;
      return -1;
    case TCP_CLOSE:
      if (segment == SEGMENT_SYN) return TCP_SYN_SENT;
      return -1;
  }
  return -1;
}

void initialize_side(SideFields& side, uint32_t end, uint32_t window) {
  side.end = end;
  side.maxwin = std::max<uint32_t>(window, 1);
  side.maxend = end + side.maxwin;
}

HotFields opened_by_syn(const Request& request, int sender, uint32_t end) {
  HotFields hot;
  hot.initiator = sender;
  hot.state = TCP_SYN_SENT;
  hot.side[sender ^ 1].wscale = WSCALE_NONE;
  initialize_side(hot.side[sender], end, request.tcp_window);
  hot.side[sender].wscale = request.wscale_present ? request.wscale : WSCALE_NONE;
  return hot;
}

EngineResult write_result(int reason, HotFields hot, const Request& request, uint32_t now,
                          const Settings& settings) {
  hot.tag_high = tag_high_of(request.mkey);
  hot.tag_vlan = settings.vlan_key ? tag_vlan_of(request.mkey) : 0;
  hot.last_seen = uint16_t(now);
  return {true, reason, true, pack_hot(hot)};
}

}  // namespace

bool context_expired(const Sector& hot, uint32_t now_seconds, const Settings& settings) {
  HotFields fields = unpack_hot(hot);
  if (fields.state == TCP_NONE || fields.state > TCP_CLOSE) return false;
  uint16_t idle = uint16_t(uint16_t(now_seconds) - fields.last_seen);
  return idle > (settings.timeout[fields.state] & 0x7FFF);
}

EngineResult firewall_engine(const Request& request, const Sector* context, bool allow_allocate,
                             uint32_t now_seconds, const Settings& settings) {
  if (request.frame_class != CLASS_TCP)
    throw std::invalid_argument("firewall_engine: frame class " +
                                std::to_string(request.frame_class));
  EngineResult unchanged{false, REASON_INVALID_FLAGS, false, context ? *context : Sector{}};

  // flags
  int segment = segment_class(request.tcp_flags);
  if (segment == SEGMENT_INVALID) return unchanged;

  const int sender = request.side & 1;
  const int other = sender ^ 1;
  const bool ack_flag = (request.tcp_flags >> FLAG_ACK) & 1;
  const bool syn_flag = (request.tcp_flags >> FLAG_SYN) & 1;
  const uint32_t end = request.tcp_seq + request.segment_length;

  // context and expiry
  HotFields hot = context ? unpack_hot(*context) : HotFields{};
  int state = hot.state > TCP_CLOSE ? TCP_NONE : hot.state;
  bool expired = context && context_expired(*context, now_seconds, settings);

  if (!context || state == TCP_NONE || expired) {
    if (allow_allocate && segment == SEGMENT_SYN)
      return write_result(REASON_ACCEPTED, opened_by_syn(request, sender, end), request,
                          now_seconds, settings);

    // the picked-up window is scaled by the assumed shift of 14
    if (allow_allocate && segment == SEGMENT_ACK && pickup_enabled(settings)) {
      HotFields fresh;
      fresh.initiator = sender;
      fresh.state = TCP_ESTABLISHED;
      fresh.side[0].wscale = 14;
      fresh.side[1].wscale = 14;
      initialize_side(fresh.side[sender], end, uint32_t(request.tcp_window) << 14);
      return write_result(REASON_PICKED_UP, fresh, request, now_seconds, settings);
    }
    unchanged.reason = REASON_NO_CONTEXT;
    return unchanged;
  }

  // transition
  SideFields& s = hot.side[sender];
  SideFields& q = hot.side[other];
  bool originator = sender == hot.initiator;
  int next = transition(state, segment, originator, sender, request.tcp_ack == q.end);
  if (next < 0) {
    unchanged.reason = REASON_INVALID_STATE;
    return unchanged;
  }

  // reopen
  if (segment == SEGMENT_SYN && (state == TCP_TIME_WAIT || state == TCP_CLOSE))
    return write_result(REASON_ACCEPTED, opened_by_syn(request, sender, end), request,
                        now_seconds, settings);

  // window check
  uint32_t ack = ack_flag ? request.tcp_ack : q.end;
  int shift = (s.wscale != WSCALE_NONE && q.wscale != WSCALE_NONE) ? s.wscale : 0;
  uint32_t win = syn_flag ? request.tcp_window : uint32_t(request.tcp_window) << shift;
  bool q_initialized = q.maxwin != 0;
  bool in_window;
  if (s.maxwin == 0) {
    initialize_side(s, end, win);
    if (syn_flag) s.wscale = request.wscale_present ? request.wscale : WSCALE_NONE;
    in_window = true;
  } else {
    bool check_i = before_eq(end, s.maxend);
    bool check_ii = !q_initialized || after_eq(end, s.end - q.maxwin);
    in_window = check_i && check_ii;
  }

  // an initializing segment is held to check IV with its own new maximum window
  if (q_initialized && ack_flag) {
    bool check_iii = before_eq(ack, q.end);
    bool check_iv = after_eq(ack, q.end - std::max<uint32_t>(s.maxwin, 66000));
    in_window = in_window && check_iii && check_iv;
  }
  if (!in_window) {
    unchanged.reason = REASON_OUT_OF_WINDOW;
    return unchanged;
  }

  // update
  uint32_t window_floor = std::max<uint32_t>(win, 1);
  if (after(end, s.end)) s.end = end;
  if (win > s.maxwin) s.maxwin = win;
  if (q_initialized && ack_flag && after(ack + window_floor, q.maxend))
    q.maxend = ack + window_floor;
  hot.state = next;
  return write_result(REASON_ACCEPTED, hot, request, now_seconds, settings);
}

// cold tier image

ColdImage::ColdImage(const Settings& settings) : settings_(settings) {}

int ColdImage::find_way(u128 mkey) const {
  auto found = sets_.find(set_of(mkey));
  if (found == sets_.end()) return -1;
  const SetImage& image = found->second;
  for (int way = 0; way < WAYS; way++) {
    bool valid = sector_bits(image.tag, 64 * way + 63, 1);
    if (!valid || sector_bits(image.tag, 64 * way, 63) != tag_low_of(mkey)) continue;
    const Sector& hot = image.context[way][0];
    if (sector_bits(hot, 0, 27) != tag_high_of(mkey)) continue;
    if (settings_.vlan_key && sector_bits(hot, 244, 12) != tag_vlan_of(mkey)) continue;
    return way;
  }
  return -1;
}

Verdict ColdImage::commit(const Request& request, uint32_t now_seconds) {
  if (settings_.meter) throw std::logic_error("ColdImage: the meter engine is not modelled");
  if (request.frame_class != CLASS_TCP) return class_policy(request, settings_);
  uint32_t set = set_of(request.mkey);
  int way = find_way(request.mkey);

  // allocation
  if (way < 0) {
    if (!may_allocate(request, settings_)) return settle(request, now_seconds);
    Sector tag = tag_sector(set);
    for (int candidate = 0; candidate < WAYS && way < 0; candidate++)
      if (!sector_bits(tag, 64 * candidate + 63, 1)) way = candidate;
    if (way < 0) return {policy_pass(settings_, POLICY_TABLE_FULL), REASON_POLICY_TABLE_FULL};

    SetImage& image = sets_[set];
    set_sector_bits(image.tag, 64 * way, 63, tag_low_of(request.mkey));
    set_sector_bits(image.tag, 64 * way + 63, 1, 1);

    u128 key = request.mkey & low_mask(key_width(settings_));
    Sector key_sector{};
    set_sector_bits(key_sector, 0, 64, uint64_t(key));
    set_sector_bits(key_sector, 64, 53, uint64_t(key >> 64));
    set_sector_bits(key_sector, 128, 32, now_seconds);
    image.context[way][1] = key_sector;
    image.context[way][2] = Sector{};
    image.context[way][3] = Sector{};

    HotFields hot;
    hot.tag_high = tag_high_of(request.mkey);
    hot.tag_vlan = settings_.vlan_key ? tag_vlan_of(request.mkey) : 0;
    image.context[way][0] = pack_hot(hot);
  }

  // engine
  SetImage& image = sets_[set];
  EngineResult result =
      firewall_engine(request, &image.context[way][0], true, now_seconds, settings_);
  if (result.write) image.context[way][0] = result.sector;
  return {result.pass, result.reason};
}

Verdict ColdImage::settle(const Request& request, uint32_t now_seconds) {
  if (settings_.meter) throw std::logic_error("ColdImage: the meter engine is not modelled");
  if (request.frame_class != CLASS_TCP) return class_policy(request, settings_);
  EngineResult result = firewall_engine(request, nullptr, false, now_seconds, settings_);
  return {result.pass, result.reason};
}

Sector ColdImage::tag_sector(uint32_t set) const {
  auto found = sets_.find(set);
  return found == sets_.end() ? Sector{} : found->second.tag;
}

Sector ColdImage::context_sector(uint32_t set, int way, int sector) const {
  if (way < 0 || way >= WAYS || sector < 0 || sector > 3)
    throw std::out_of_range("context_sector: way " + std::to_string(way) + " sector " +
                            std::to_string(sector));
  auto found = sets_.find(set);
  return found == sets_.end() ? Sector{} : found->second.context[way][sector];
}

// an engine restart reloads the image from the SDRAM, sector by sector
void ColdImage::load_tag_sector(uint32_t set, const Sector& sector) { sets_[set].tag = sector; }

void ColdImage::load_context_sector(uint32_t set, int way, int sector, const Sector& data) {
  if (way < 0 || way >= WAYS || sector < 0 || sector > 3)
    throw std::out_of_range("load_context_sector: way " + std::to_string(way) + " sector " +
                            std::to_string(sector));
  sets_[set].context[way][sector] = data;
}

bool ColdImage::touched_set(uint32_t set) const { return sets_.count(set) != 0; }

std::vector<uint32_t> ColdImage::touched_sets() const {
  std::vector<uint32_t> sets;
  for (const auto& entry : sets_) sets.push_back(entry.first);
  return sets;
}

// aging

bool ColdImage::way_valid(uint32_t set, int way) const {
  if (way < 0 || way >= WAYS) throw std::out_of_range("way_valid: way " + std::to_string(way));
  return sector_bits(tag_sector(set), 64 * way + 63, 1) != 0;
}

// a valid way whose hot sector reads as NONE lost its allocation to an engine
// restart before the engine's first write reached the SDRAM, and is freed
bool ColdImage::expired(uint32_t set, int way, uint32_t now_seconds) const {
  if (settings_.meter) throw std::logic_error("ColdImage: the meter engine is not modelled");
  if (!way_valid(set, way)) return false;
  const Sector hot = context_sector(set, way, 0);
  int state = unpack_hot(hot).state;
  if (state == TCP_NONE || state > TCP_CLOSE) return true;
  return context_expired(hot, now_seconds, settings_);
}

// an aging tag write clears only the valid bit, and the freed way's sectors
// keep the context's last image, which its eviction writes when it was dirty
void ColdImage::release(uint32_t set, int way) {
  if (!way_valid(set, way)) throw std::logic_error("release: way " + std::to_string(way) + " is free");
  set_sector_bits(sets_[set].tag, 64 * way + 63, 1, 0);
  aged_++;
}

int ColdImage::age(uint32_t set, int way, uint32_t now_seconds) {
  if (settings_.meter) throw std::logic_error("ColdImage: the meter engine is not modelled");
  if (!way_valid(set, way)) return AGE_FREE;
  if (!expired(set, way, now_seconds)) return AGE_LIVE;
  release(set, way);
  return AGE_EXPIRED;
}

int ColdImage::age(u128 mkey, uint32_t now_seconds) {
  int way = find_way(mkey);
  return way < 0 ? AGE_ABSENT : age(set_of(mkey), way, now_seconds);
}

// reports

std::string hex(u128 value) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  do {
    text.insert(text.begin(), digits[int(value & 0xF)]);
    value >>= 4;
  } while (value != 0);
  return "0x" + text;
}

std::string flag_letters(uint8_t tcp_flags) {
  static const struct {
    int bit;
    char letter;
  } order[] = {{FLAG_SYN, 'S'}, {FLAG_FIN, 'F'}, {FLAG_RST, 'R'}, {FLAG_PSH, 'P'},
               {FLAG_ACK, 'A'}, {FLAG_URG, 'U'}, {FLAG_ECE, 'E'}, {FLAG_CWR, 'C'}};
  std::string letters;
  for (const auto& flag : order)
    if ((tcp_flags >> flag.bit) & 1) letters += flag.letter;
  return letters.empty() ? "." : letters;
}

std::string describe(const Request& request) {
  std::ostringstream text;
  text << "port " << request.port << " seq " << request.sequence << " epoch " << request.epoch
       << " class " << request.frame_class << " side " << request.side << " flags "
       << flag_letters(request.tcp_flags) << " tcp_seq " << request.tcp_seq << " tcp_ack "
       << request.tcp_ack << " win " << request.tcp_window << " len " << request.segment_length;
  if (request.wscale_present) text << " wscale " << request.wscale;
  text << " bytes " << request.frame_length << " mkey " << hex(request.mkey) << " set "
       << hex(set_of(request.mkey));
  return text.str();
}

std::string describe(const Request& request, const Settings& settings) {
  if (request.frame_class != CLASS_TCP && !(settings.meter && request.frame_class == CLASS_NOT_TCP))
    return describe(request);
  KeyFields key = split_key(unmix(request.mkey, key_width(settings)));
  auto address = [](uint32_t value) {
    return std::to_string(value >> 24) + "." + std::to_string((value >> 16) & 0xFF) + "." +
           std::to_string((value >> 8) & 0xFF) + "." + std::to_string(value & 0xFF);
  };
  std::ostringstream text;
  text << describe(request) << " (" << address(key.lower_address) << ":" << key.lower_port
       << " " << address(key.higher_address) << ":" << key.higher_port << " proto "
       << key.protocol << " link " << key.link;
  if (settings.vlan_key) text << " vlan " << key.vlan_id;
  text << ")";
  return text.str();
}

}  // namespace ct
