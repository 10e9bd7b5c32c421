// ===================================================================
// tb_lane.cpp : self-checking lane testbench with a costing reference
// ===================================================================
#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <cstring>
#include <deque>
#include <string>
#include <vector>
#include "Vsbm_lane.h"
#include "verilated.h"

#ifndef LANE_INDEX
#define LANE_INDEX 0
#endif

// ---- test picture ---------------------------------------------------
static const int PIC_W = 640;
static const int PIC_H = 384;
static const int WIN_LATENCY = 16;
static const int LB_LATENCY  = 4;

struct Rng {
    uint64_t s;
    explicit Rng(uint64_t seed) : s(seed * 2654435761ULL + 12345) {}
    uint32_t next() { s ^= s << 13; s ^= s >> 7; s ^= s << 17; return (uint32_t)s; }
    int range(int lo, int hi) { return lo + (int)(next() % (uint32_t)(hi - lo + 1)); }
    bool chance(int percent) { return (int)(next() % 100) < percent; }
};

static uint8_t ref_pic[2][PIC_H][PIC_W];
static uint8_t cur_pic[2][128][128];

static int clampi(int v, int lo, int hi) { return v < lo ? lo : v > hi ? hi : v; }

// ---- costing reference ----------------------------------------------
struct Task {
    int cu, idx, slot, sbx, sby, dir, last;
    int mvx[2], mvy[2];
};

struct Expect {
    Task t;
    uint32_t sad;
    bool outside;
};

static int ctu_col[2], ctu_row[2];

static int predict(int list, int ox, int oy, int fx, int fy, int i, int j, bool inside) {
    auto s = [&](int dx, int dy) -> int {
        if (!inside) return 0;
        int x = clampi(ox + i + dx, 0, PIC_W - 1);
        int y = clampi(oy + j + dy, 0, PIC_H - 1);
        return ref_pic[list][y][x];
    };
    int h0 = (16 - fx) * s(0, 0) + fx * s(1, 0);
    int h1 = (16 - fx) * s(0, 1) + fx * s(1, 1);
    return ((16 - fy) * h0 + fy * h1 + 128) >> 8;
}

static Expect reference(const Task &t) {
    Expect e;
    e.t = t;
    e.outside = false;
    int x0 = ctu_col[t.slot] * 128, y0 = ctu_row[t.slot] * 128;
    int pred[2][4][4];
    bool used[2] = {t.dir != 2, t.dir == 2 || t.dir == 3};
    for (int l = 0; l < 2; l++) {
        if (!used[l]) continue;
        int ox = x0 + 4 * t.sbx + (t.mvx[l] >> 4);
        int oy = y0 + 4 * t.sby + (t.mvy[l] >> 4);
        bool inside = ox >= x0 - 64 && ox + 4 <= x0 + 191 && oy >= y0 - 32 && oy + 4 <= y0 + 159;
        if (!inside) e.outside = true;
        for (int j = 0; j < 4; j++)
            for (int i = 0; i < 4; i++)
                pred[l][j][i] = predict(l, ox, oy, t.mvx[l] & 15, t.mvy[l] & 15, i, j, inside);
    }
    uint32_t sad = 0;
    for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++) {
            int p = t.dir == 3 ? (pred[0][j][i] + pred[1][j][i] + 1) >> 1
                               : pred[used[0] ? 0 : 1][j][i];
            int c = cur_pic[t.slot][4 * t.sby + j][4 * t.sbx + i];
            sad += (uint32_t)abs(p - c);
        }
    e.sad = sad;
    return e;
}

// ---- wide signal helpers --------------------------------------------
template <size_t N>
static void put_bits(VlWide<N> &w, int lsb, int width, uint64_t v) {
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit & 31);
        if ((v >> b) & 1) w[bit >> 5] |= mask; else w[bit >> 5] &= ~mask;
    }
}

struct Delivery {
    uint64_t cycle;
    int kind;            // 0 list 0, 1 list 1, 2 current block
    uint8_t bytes[25];
};

// ---- stimulus -------------------------------------------------------
struct Config {
    int tasks;
    int stall_pct;
    int gap_pct;
    int ready_pct;
    int bi_pct;
    bool efficiency;
    uint64_t seed;
};

static int run(const Config &cfg) {
    Rng rng(cfg.seed);
    for (int l = 0; l < 2; l++)
        for (int y = 0; y < PIC_H; y++)
            for (int x = 0; x < PIC_W; x++) ref_pic[l][y][x] = (uint8_t)rng.next();
    for (int s = 0; s < 2; s++)
        for (int y = 0; y < 128; y++)
            for (int x = 0; x < 128; x++) cur_pic[s][y][x] = (uint8_t)rng.next();
    ctu_col[0] = 0;                      ctu_row[0] = 0;
    ctu_col[1] = PIC_W / 128 - 1;        ctu_row[1] = PIC_H / 128 - 1;

    // ---- task list: runs of one candidate ----
    std::vector<Task> tasks;
    int cand = 0;
    while ((int)tasks.size() < cfg.tasks) {
        int n = rng.range(1, 12);
        int slot = rng.range(0, 1), cu = rng.range(0, 63), idx = cand++ % 5;
        int dir = rng.chance(cfg.bi_pct) ? 3 : rng.range(1, 2);
        for (int k = 0; k < n && (int)tasks.size() < cfg.tasks; k++) {
            Task t;
            t.cu = cu; t.idx = idx; t.slot = slot; t.dir = dir;
            t.sbx = rng.range(0, 31); t.sby = rng.range(0, 31);
            t.last = (k == n - 1);
            for (int l = 0; l < 2; l++) {
                // Offsets around the window edges half of the time.
                int wx, wy;
                if (cfg.efficiency || rng.chance(50)) {
                    wx = rng.range(-64, 187) - 4 * t.sbx;
                    wy = rng.range(-32, 155) - 4 * t.sby;
                } else {
                    wx = (rng.chance(50) ? -64 : 187) + rng.range(-3, 3) - 4 * t.sbx;
                    wy = (rng.chance(50) ? -32 : 155) + rng.range(-3, 3) - 4 * t.sby;
                }
                t.mvx[l] = wx * 16 + rng.range(0, 15);
                t.mvy[l] = wy * 16 + rng.range(0, 15);
            }
            tasks.push_back(t);
        }
    }

    Vsbm_lane *dut = new Vsbm_lane;
    std::deque<Expect> pending;
    std::deque<Delivery> deliveries;
    size_t next_task = 0;
    uint64_t cycle = 0, busy = 0, first_accept = 0, last_result = 0;
    int results = 0, errors = 0, stalls = 0, checked_tasks = 0;
    int asked = 0, asked_x = 0, asked_y = 0;
    const int slot_phase = LANE_INDEX / 2;

    // ---- reset, with a task and a result slot offered throughout ----
    dut->rst = 1; dut->clk = 0;
    dut->task_valid = 1;
    dut->res_ready = 1;
    for (int i = 0; i < 6; i++) {
        dut->tdm_phase = i % 4;
        dut->eval();
        if (dut->task_ready || dut->res_valid || dut->win_req_valid || dut->lb_req_valid) {
            printf("ERROR: a port moved while in reset\n");
            errors++;
        }
        dut->clk = 1; dut->eval(); dut->clk = 0;
    }
    dut->rst = 0;

    uint64_t limit = (uint64_t)cfg.tasks * 40 + 2000;
    bool reset_done = cfg.efficiency;
    while (cycle < limit) {
        // ---- reset in mid-traffic ----
        // Tasks in flight are lost, and a task is offered on the first
        // clock after the reset.
        if (!reset_done && next_task >= tasks.size() / 2) {
            reset_done = true;
            dut->rst = 1;
            dut->task_valid = 1;
            dut->res_ready = 1;
            dut->win_valid = 0;
            dut->lb_data_valid = 0;
            for (int i = 0; i < 3; i++) {
                dut->tdm_phase = (int)(cycle % 4);
                dut->clk = 0;
                dut->eval();
                if (dut->task_ready || dut->res_valid || dut->win_req_valid || dut->lb_req_valid) {
                    printf("ERROR: a port moved during the mid-traffic reset\n");
                    errors++;
                }
                dut->clk = 1;
                dut->eval();
                cycle++;
            }
            dut->rst = 0;
            pending.clear();
            deliveries.clear();
            asked = 0;
        }

        int phase = (int)(cycle % 4);
        dut->tdm_phase = phase;
        dut->ctu_pos = (uint16_t)((ctu_row[1] << 12) | (ctu_col[1] << 8) | (ctu_row[0] << 4) | ctu_col[0]);

        // ---- task input ----
        bool offer = next_task < tasks.size() && (cfg.efficiency || !rng.chance(cfg.gap_pct));
        dut->task_valid = offer;
        if (offer) {
            const Task &t = tasks[next_task];
            for (int w = 0; w < 3; w++) dut->task_data[w] = 0;
            put_bits(dut->task_data, 0, 6, t.cu);
            put_bits(dut->task_data, 6, 3, t.idx);
            put_bits(dut->task_data, 9, 1, t.slot);
            put_bits(dut->task_data, 10, 5, t.sbx);
            put_bits(dut->task_data, 15, 5, t.sby);
            put_bits(dut->task_data, 20, 2, t.dir);
            put_bits(dut->task_data, 22, 18, (uint32_t)t.mvx[0] & 0x3ffff);
            put_bits(dut->task_data, 40, 18, (uint32_t)t.mvy[0] & 0x3ffff);
            put_bits(dut->task_data, 58, 18, (uint32_t)t.mvx[1] & 0x3ffff);
            put_bits(dut->task_data, 76, 18, (uint32_t)t.mvy[1] & 0x3ffff);
            put_bits(dut->task_data, 94, 1, t.last);
        }

        // ---- cache and CTU store returns ----
        dut->win_valid = 0;
        dut->lb_data_valid = 0;
        for (auto it = deliveries.begin(); it != deliveries.end();) {
            if (it->cycle != cycle) { ++it; continue; }
            if (it->kind < 2) {
                dut->win_valid |= 1 << it->kind;
                dut->win_lane = (dut->win_lane & ~(7 << (3 * it->kind))) | (LANE_INDEX << (3 * it->kind));
                for (int b = 0; b < 25; b++) put_bits(dut->win_data, 200 * it->kind + 8 * b, 8, it->bytes[b]);
            } else {
                dut->lb_data_valid = 1;
                dut->lb_lane = LANE_INDEX;
                for (int b = 0; b < 16; b++) put_bits(dut->lb_data, 8 * b, 8, it->bytes[b]);
            }
            it = deliveries.erase(it);
        }
        bool slot = phase == slot_phase;
        // The cache answers a request with its registered stall one clock
        // after the slot.
        bool answer = phase == ((slot_phase + 1) & 3);
        dut->win_stall = answer && !cfg.efficiency ? ((rng.chance(cfg.stall_pct) ? 1 : 0) | (rng.chance(cfg.stall_pct) ? 2 : 0)) : 0;
        dut->res_ready = cfg.efficiency || rng.chance(cfg.ready_pct);

        dut->clk = 0;
        dut->eval();

        // ---- observe ----
        if (dut->task_valid && dut->task_ready) {
            if (pending.empty() && first_accept == 0) first_accept = cycle;
            pending.push_back(reference(tasks[next_task]));
            next_task++;
        }
        if (dut->win_req_valid && !slot) {
            printf("ERROR cycle %llu: window request outside the lane's slot\n", (unsigned long long)cycle);
            errors++;
        }
        for (int l = 0; l < 2; l++) {
            if (!answer || !((asked >> l) & 1)) continue;
            if ((dut->win_stall >> l) & 1) { stalls++; continue; }
            Delivery d;
            d.cycle = cycle - 1 + WIN_LATENCY;
            d.kind = l;
            for (int j = 0; j < 5; j++)
                for (int i = 0; i < 5; i++)
                    d.bytes[5 * j + i] = ref_pic[l][clampi(asked_y + j, 0, PIC_H - 1)][clampi(asked_x + i, 0, PIC_W - 1)];
            deliveries.push_back(d);
        }
        if (slot) {
            asked = dut->win_req_valid;
            asked_x = (int16_t)(dut->win_req_x << 3) >> 3;
            asked_y = (int16_t)(dut->win_req_y << 3) >> 3;
        } else if (answer)
            asked = 0;
        if (dut->lb_req_valid) {
            if (!slot) { printf("ERROR: block request outside the slot\n"); errors++; }
            Delivery d;
            d.cycle = cycle + LB_LATENCY;
            d.kind = 2;
            int s = dut->lb_req_slot, sb = dut->lb_req_sb;
            int bx = sb & 31, by = sb >> 5;
            for (int j = 0; j < 4; j++)
                for (int i = 0; i < 4; i++) d.bytes[4 * j + i] = cur_pic[s][4 * by + j][4 * bx + i];
            deliveries.push_back(d);
        }
        if (dut->busy) busy++;
        if (dut->res_valid && dut->res_ready) {
            uint64_t r = dut->res_data;
            int cu = r & 63, idx = (r >> 6) & 7, s = (r >> 9) & 1;
            uint32_t sad = (r >> 10) & 0x7fffff;
            int out = (r >> 33) & 1, count = (int)((r >> 34) & 0x7ff);
            uint32_t want_sad = 0;
            bool want_out = false;
            for (int k = 0; k < count; k++) {
                if (pending.empty()) { printf("ERROR: result covers more tasks than sent\n"); errors++; break; }
                Expect e = pending.front();
                pending.pop_front();
                checked_tasks++;
                if (e.t.cu != cu || e.t.idx != idx || e.t.slot != s) {
                    printf("ERROR cycle %llu: result for cu %d idx %d slot %d spans task of cu %d idx %d slot %d\n",
                           (unsigned long long)cycle, cu, idx, s, e.t.cu, e.t.idx, e.t.slot);
                    errors++;
                }
                if (e.t.last && k != count - 1) {
                    printf("ERROR: result runs past the last task of a candidate\n");
                    errors++;
                }
                want_sad += e.sad;
                want_out |= e.outside;
            }
            if (sad != (want_sad & 0x7fffff) || out != (int)want_out) {
                if (errors < 10)
                    printf("ERROR cycle %llu: cu %d idx %d count %d sad %u outside %d, expected sad %u outside %d\n",
                           (unsigned long long)cycle, cu, idx, count, sad, out, want_sad, (int)want_out);
                errors++;
            }
            results++;
            last_result = cycle;
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
        if (next_task == tasks.size() && pending.empty() && deliveries.empty()) break;
    }

    if (!pending.empty()) { printf("ERROR: %zu tasks never reported\n", pending.size()); errors++; }
    if (dut->fault) { printf("ERROR: lane fault flag set (missing patch or block)\n"); errors++; }
    if (!cfg.efficiency && stalls == 0) { printf("ERROR: no stall was exercised\n"); errors++; }

    if (cfg.efficiency) {
        uint64_t span = last_result - first_accept + 1;
        int clocks_needed = 0;
        for (const Task &t : tasks) clocks_needed += t.dir == 3 ? 8 : 4;
        printf("lane efficiency: busy %llu of %llu clocks (%.2f %%), %d sample clocks needed\n",
               (unsigned long long)busy, (unsigned long long)span, 100.0 * busy / span, clocks_needed);
        if ((int)busy != clocks_needed) { printf("ERROR: busy clocks differ from the task count\n"); errors++; }
    }
    printf("%s tb_lane lane %d seed %llu: %d tasks, %d results, %d checked, %d stalls, %d errors\n",
           errors ? "FAIL" : "PASS", LANE_INDEX, (unsigned long long)cfg.seed, (int)tasks.size(), results,
           checked_tasks, stalls, errors);
    delete dut;
    return errors ? 1 : 0;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Config cfg = {3000, 15, 20, 70, 40, false, 1};
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--efficiency")) cfg.efficiency = true;
        else if (!strncmp(argv[i], "--seed=", 7)) cfg.seed = strtoull(argv[i] + 7, 0, 10);
        else if (!strncmp(argv[i], "--tasks=", 8)) cfg.tasks = atoi(argv[i] + 8);
    }
    if (cfg.efficiency) { cfg.stall_pct = 0; cfg.gap_pct = 0; cfg.ready_pct = 100; }
    return run(cfg);
}
