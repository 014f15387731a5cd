#include "Vmcr_warp.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

static uint32_t roadmap_byte(uint32_t address) {
  uint32_t x = address;
  x ^= x >> 7;
  x = x * 0x9E3779B1u;
  x ^= x >> 15;
  return (x >> 8) & 0xFF;
}

struct Frame {
  uint32_t width, height, base, phase_stride, row_stride, phase;
  uint32_t entry[4];
  int hold;
};

struct Tile {
  int x, y, first;
  char mode;
  int wait;
  int check_latency;
  int events;
  int seen;
  std::vector<uint32_t> beats;
  int frame;
};

struct Burst {
  uint32_t address;
  int beats;
  uint64_t ready_cycle;
};

static int failures = 0;

#define CHECK(cond, ...)                  \
  do {                                    \
    if (!(cond)) {                        \
      failures++;                         \
      if (failures < 20) {                \
        printf("FAIL cycle %llu: ", (unsigned long long)cycle); \
        printf(__VA_ARGS__);              \
        printf("\n");                     \
      }                                   \
    }                                     \
  } while (0)

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    fprintf(stderr, "usage: %s CASE\n", argv[0]);
    return 2;
  }
  std::ifstream in(argv[1]);
  if (!in) {
    fprintf(stderr, "cannot read %s\n", argv[1]);
    return 2;
  }

  // case file
  std::vector<Frame> frames;
  std::vector<Tile> tiles;
  std::vector<std::pair<uint32_t, uint32_t>> errors;
  int tready_percent = 100;
  int latency = 140;
  int expect_range = 0, expect_region = 0, expect_error = 0;
  int rate_first = -1, rate_last = -1;
  int reset_tile = -1, reset_beat = 0, reset_cycles = 0;
  unsigned seed = 1;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream s(line);
    std::string word;
    if (!(s >> word) || word[0] == '#') continue;
    if (word == "seed") {
      s >> seed;
    } else if (word == "tready") {
      s >> tready_percent;
    } else if (word == "latency") {
      s >> latency;
    } else if (word == "error") {
      uint32_t low, high;
      s >> std::hex >> low >> high;
      errors.push_back({low, high});
    } else if (word == "frame") {
      Frame f;
      std::string entry;
      s >> f.width >> f.height >> std::hex >> f.base >> f.phase_stride >> f.row_stride >> std::dec >> f.phase >> entry >> f.hold;
      for (int i = 0; i < 4; i++) {
        int end = (int)entry.size() - 8 * i;
        int start = end - 8 < 0 ? 0 : end - 8;
        f.entry[i] = end > 0 ? (uint32_t)strtoul(entry.substr(start, end - start).c_str(), nullptr, 16) : 0;
      }
      frames.push_back(f);
    } else if (word == "tile") {
      Tile t;
      s >> t.x >> t.y >> t.first >> t.mode >> t.wait >> t.check_latency >> t.events;
      t.seen = 0;
      t.frame = (int)frames.size() - 1;
      std::string beats_line;
      std::getline(in, beats_line);
      std::istringstream b(beats_line);
      uint32_t value;
      while (b >> std::hex >> value) t.beats.push_back(value);
      if (t.beats.size() != 256) {
        fprintf(stderr, "tile %zu has %zu beats\n", tiles.size(), t.beats.size());
        return 2;
      }
      tiles.push_back(t);
    } else if (word == "events") {
      s >> expect_range >> expect_region >> expect_error;
    } else if (word == "rate") {
      s >> rate_first >> rate_last;
    } else if (word == "reset") {
      s >> reset_tile >> reset_beat >> reset_cycles;
    }
  }
  srand(seed);

  Vmcr_warp* top = new Vmcr_warp;
  uint64_t cycle = 0;
  uint32_t table[16][4] = {};

  // memory model state
  std::deque<Burst> bursts;
  int beat_in_burst = 0;
  int outstanding_limit_seen = 0;

  // request and output state
  size_t next_request = 0;
  size_t next_output = 0;
  size_t output_beat = 0;
  int valid = 0;
  uint64_t ready_at = 0;
  uint64_t accept_cycle = 0;
  int pending_latency = -1;
  uint64_t last_tlast_cycle = 0;
  int counts[3] = {0, 0, 0};
  int hold_left = 0;
  int current_frame = -1;
  uint64_t rate_start = 0, rate_end = 0;
  int rate_gaps = 0;
  bool in_reset = true;
  bool reset_falling = false;
  int reset_left = 8;
  bool reset_done = false;
  int closed_before_logic = 0;
  int max_latency = 0;

  top->clk = 0;
  top->rst = 1;
  top->port_rst = 1;
  top->ovl_untracked = 0;
  top->cfg_blank_untracked = 0;
  top->s_req_valid = 0;
  top->m_axi_arready = 1;
  top->m_axi_rvalid = 0;
  top->m_ovl_tready = 1;
  top->eval();

  const uint64_t limit = 4000000;
  while (cycle < limit) {
    // reset sequencing
    // The reset input falls in the cycle before the logic's reset, which closes
    // the ports at once while the logic still runs to the next edge.
    if (!in_reset && !reset_done && reset_tile >= 0 && next_output == (size_t)reset_tile && output_beat >= (size_t)reset_beat) {
      reset_falling = true;
      reset_done = true;
    } else if (reset_falling) {
      reset_falling = false;
      in_reset = true;
      reset_left = reset_cycles;
      reset_done = true;
      // the read channel of the memory system is reset with the core
      bursts.clear();
      beat_in_burst = 0;
      valid = 0;
      // the interrupted tile and the request in flight are abandoned
      next_output++;
      output_beat = 0;
      next_request = next_output;
      pending_latency = -1;
      ready_at = cycle;
      // every later tile starts a frame again
      if (next_request < tiles.size()) tiles[next_request].first = 1;
    }
    top->rst = in_reset ? 1 : 0;
    top->port_rst = (in_reset || reset_falling) ? 1 : 0;
    if (in_reset && --reset_left <= 0) in_reset = false;

    // requests
    if (!valid && next_request < tiles.size() && !top->rst) {
      Tile& t = tiles[next_request];
      bool go = cycle >= ready_at;
      if (go) {
        if (t.first && t.frame != current_frame) {
          current_frame = t.frame;
          Frame& f = frames[t.frame];
          for (int i = 0; i < 4; i++) table[f.phase][i] = f.entry[i];
          top->cfg_width = f.width;
          top->cfg_height = f.height;
          top->cfg_roadmap_base = f.base;
          top->cfg_roadmap_phase_stride = f.phase_stride;
          top->cfg_roadmap_row_stride = f.row_stride;
          top->ovl_phase = f.phase;
          hold_left = f.hold;
        }
        valid = 1;
        top->s_req_x = t.x;
        top->s_req_y = t.y;
        top->s_req_first = t.first;
      }
    }
    top->ovl_hold = hold_left > 0 ? 1 : 0;
    top->s_req_valid = valid;
    top->m_ovl_tready = (rand() % 100) < tready_percent ? 1 : 0;

    // read data
    if (!bursts.empty() && bursts.front().ready_cycle <= cycle) {
      Burst& b = bursts.front();
      uint32_t address = b.address + 16 * beat_in_burst;
      top->m_axi_rvalid = 1;
      for (int w = 0; w < 4; w++) {
        uint32_t word = 0;
        for (int i = 0; i < 4; i++) word |= roadmap_byte(address + 4 * w + i) << (8 * i);
        top->m_axi_rdata[w] = word;
      }
      int bad = 0;
      for (auto& e : errors)
        if (address >= e.first && address < e.second) bad = 1;
      top->m_axi_rresp = bad ? 2 : 0;
      top->m_axi_rlast = (beat_in_burst == b.beats - 1);
    } else {
      top->m_axi_rvalid = 0;
      top->m_axi_rlast = 0;
    }
    top->eval();

    // ports in reset
    if (top->port_rst) {
      CHECK(!top->s_req_ready && !top->m_axi_rready && !top->m_axi_arvalid && !top->m_ovl_tvalid, "a port is open in reset");
      if (!top->rst) closed_before_logic++;
    }

    // sample handshakes before the edge
    bool req_fire = top->s_req_valid && top->s_req_ready;
    bool ar_fire = top->m_axi_arvalid && top->m_axi_arready;
    bool r_fire = top->m_axi_rvalid && top->m_axi_rready;
    bool ovl_fire = top->m_ovl_tvalid && top->m_ovl_tready;
    uint32_t phase_index = top->pt_index;

    if (req_fire) {
      Tile& t = tiles[next_request];
      CHECK(!(t.first && top->ovl_hold), "first tile accepted while the hold is high");
      accept_cycle = cycle;
      if (t.check_latency) pending_latency = (int)next_request;
      next_request++;
      valid = 0;
      if (next_request < tiles.size()) {
        Tile& n = tiles[next_request];
        ready_at = n.mode == 'b' ? cycle + 1 : limit;
      }
    }
    if (ar_fire) {
      uint32_t address = top->m_axi_araddr;
      int beats = top->m_axi_arlen + 1;
      CHECK(top->m_axi_arsize == 4 && top->m_axi_arburst == 1, "burst type");
      CHECK((address & 15) == 0, "unaligned burst %08x", address);
      CHECK((address & 0xFFF) + 16 * beats <= 0x1000, "burst %08x len %d crosses 4 KB", address, beats);
      uint64_t ready = cycle + latency;
      if (!bursts.empty() && bursts.back().ready_cycle + bursts.back().beats > ready) ready = bursts.back().ready_cycle + bursts.back().beats;
      bursts.push_back({address, beats, ready});
      if ((int)bursts.size() > outstanding_limit_seen) outstanding_limit_seen = (int)bursts.size();
    }
    if (r_fire) {
      beat_in_burst++;
      if (beat_in_burst == bursts.front().beats) {
        bursts.pop_front();
        beat_in_burst = 0;
      }
    }
    if (ovl_fire) {
      if (next_output >= tiles.size()) {
        CHECK(false, "beat after the last tile");
      } else {
        Tile& t = tiles[next_output];
        if (output_beat == 0 && pending_latency == (int)next_output) {
          int l = (int)(cycle - accept_cycle);
          if (l > max_latency) max_latency = l;
          CHECK(l <= 10, "tile %zu first beat %d cycles after acceptance", next_output, l);
          pending_latency = -1;
        }
        CHECK(top->m_ovl_tdata == t.beats[output_beat], "tile %zu (%d, %d) beat %zu got %08x expected %08x", next_output, t.x, t.y,
              output_beat, top->m_ovl_tdata, t.beats[output_beat]);
        CHECK(top->m_ovl_tlast == (output_beat == 255), "tlast on tile %zu beat %zu", next_output, output_beat);
        if ((int)next_output == rate_first && output_beat == 0) rate_start = cycle;
        output_beat++;
        if (output_beat == 256) {
          if ((int)next_output == rate_last) rate_end = cycle;
          output_beat = 0;
          next_output++;
          last_tlast_cycle = cycle;
          if (next_request < tiles.size() && tiles[next_request].mode == 'w' && next_request == next_output && !valid)
            ready_at = cycle + tiles[next_request].wait;
        }
      }
    } else if (rate_first >= 0 && (int)next_output >= rate_first && (int)next_output <= rate_last && !(next_output == (size_t)rate_first && output_beat == 0) &&
               top->m_ovl_tready) {
      rate_gaps++;
    }
    if (top->evt_warp_range) counts[0]++;
    if (top->evt_warp_region) counts[1]++;
    if (top->evt_read_error) counts[2]++;

    // a tile's event follows its acceptance and comes before the next acceptance
    if (next_request > 0 && !top->rst) {
      Tile& t = tiles[next_request - 1];
      t.seen |= (top->evt_warp_range ? 1 : 0) | (top->evt_warp_region ? 2 : 0) | (top->evt_read_error ? 4 : 0);
    }
    if (hold_left > 0 && valid) hold_left--;

    // clock edge, with the phase table read one cycle later
    top->clk = 1;
    top->eval();
    for (int i = 0; i < 4; i++) top->pt_entry[i] = table[phase_index][i];
    top->clk = 0;
    top->eval();
    cycle++;

    if (next_output >= tiles.size() && cycle > last_tlast_cycle + 50) break;
  }

  CHECK(next_output >= tiles.size(), "only %zu of %zu tiles arrived", next_output, tiles.size());
  CHECK(reset_tile < 0 || closed_before_logic == 1, "%d cycles with the ports closed before the logic's reset, expected 1", closed_before_logic);
  CHECK(outstanding_limit_seen <= 32, "%d bursts outstanding", outstanding_limit_seen);
  for (size_t i = 0; i < tiles.size() && reset_tile < 0; i++) {
    CHECK(tiles[i].seen == tiles[i].events, "tile %zu (%d, %d) events %d expected %d", i, tiles[i].x, tiles[i].y, tiles[i].seen,
          tiles[i].events);
  }
  if (reset_tile < 0) {
    CHECK(counts[0] == expect_range && counts[1] == expect_region && counts[2] == expect_error, "events %d %d %d expected %d %d %d",
          counts[0], counts[1], counts[2], expect_range, expect_region, expect_error);
  }
  printf("FIGURE cycles %llu\n", (unsigned long long)cycle);
  printf("FIGURE max_bursts_outstanding %d\n", outstanding_limit_seen);
  if (max_latency > 0) printf("FIGURE buffered_latency_cycles %d\n", max_latency);
  if (rate_first >= 0 && rate_end > rate_start) {
    int count = rate_last - rate_first + 1;
    printf("FIGURE cycles_per_tile %.1f\n", (double)(rate_end - rate_start + 1) / count);
    printf("FIGURE display_ready_gaps %d\n", rate_gaps);
    CHECK(rate_gaps == 0, "the overlay paused %d cycles while the display was ready", rate_gaps);
  }
  delete top;
  if (failures) {
    printf("FAIL %s: %d errors\n", argv[1], failures);
    return 1;
  }
  printf("PASS %s\n", argv[1]);
  return 0;
}
