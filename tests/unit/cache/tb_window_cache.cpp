// ===================================================================
// tb_window_cache.cpp : self-checking window cache testbench
// ===================================================================
#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <cstring>
#include <algorithm>
#include <deque>
#include <vector>
#include "Vsbm_window_cache.h"
#include "Vsbm_window_cache___024root.h"
#include "verilated.h"

#ifndef LANE_COUNT
#define LANE_COUNT 8
#endif

// ---- test picture ---------------------------------------------------
static int PIC_W = 640;
static int PIC_H = 360;
static const int WIN_LATENCY = 16;

struct Rng {
    uint64_t s;
    explicit Rng(uint64_t seed) : s(seed * 0x9E3779B97F4A7C15ULL + 7) {}
    uint32_t next() { s ^= s << 13; s ^= s >> 7; s ^= s << 17; return (uint32_t)s; }
    int range(int lo, int hi) { return lo + (int)(next() % (uint32_t)(hi - lo + 1)); }
    bool chance(int percent) { return (int)(next() % 100) < percent; }
};

static int clampi(int v, int lo, int hi) { return v < lo ? lo : v > hi ? hi : v; }

template <size_t N>
static void put_bits(VlWide<N> &w, int lsb, int width, uint64_t v) {
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit & 31);
        if ((v >> b) & 1) w[bit >> 5] |= mask; else w[bit >> 5] &= ~mask;
    }
}

template <size_t N>
static uint64_t get_bits(const VlWide<N> &w, int lsb, int width) {
    uint64_t v = 0;
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        v |= (uint64_t)((w[bit >> 5] >> (bit & 31)) & 1) << b;
    }
    return v;
}

// ---- reference store ------------------------------------------------
struct Slot {
    std::vector<uint8_t> pix;
    int poc, gen, wm;
    uint8_t at(int x, int y) const { return pix[clampi(y, 0, PIC_H - 1) * PIC_W + clampi(x, 0, PIC_W - 1)]; }
};

struct FillReq { int strip, slot, gen, x0, row, srow; };
struct Patch { int lane, slot, x, y; uint8_t bytes[25]; uint64_t due; };

class Bench {
public:
    Vsbm_window_cache *dut;
    Rng rng;
    uint64_t cycle = 0;
    int errors = 0;
    Slot slots[4];
    int ctu_slot_ref[2] = {0, 0};      // reference slot behind each CTU slot
    int ctu_col[2] = {0, 0}, ctu_row[2] = {0, 0};
    std::deque<Patch> lane_queue[8];
    std::deque<Patch> expected[2];
    std::deque<FillReq> fill_queue;
    int fill_beat = 0;
    uint64_t fill_due = 0;
    int stalls = 0, patches_checked = 0, fill_requests = 0, stale_beats = 0;
    uint32_t asked = 0;
    int wm_growth = 0;                 // slot whose watermark grows one row per 4 clocks
    bool busy_lanes = false;           // lanes keep reading during fills
    int busy_slot = 0;
    bool fail_seen = false;
    bool live[2] = {false, false};     // CTU slot holds a readable window
    bool named = false;                // a target is named
    int drop_percent = 0;              // pf_valid low for single clocks
    Rng drop_rng{99};
    int drops_at_start = 0, late_starts = 0;

    explicit Bench(uint64_t seed) : rng(seed) {
        dut = new Vsbm_window_cache;
        for (int s = 0; s < 4; s++) {
            slots[s].pix.resize(PIC_W * PIC_H);
            for (auto &p : slots[s].pix) p = (uint8_t)rng.next();
            slots[s].poc = 10 + s;
            slots[s].gen = 1;
            slots[s].wm = PIC_H;
        }
        wm_growth = -1;
        set_bank(0, 10, 0);
        set_bank(1, 77, 0);
        // The parser loads one bank at a time, so bank 1 follows a clock
        // after the reset.
        dut->pp_valid = 1;
        dut->slot_free = 3;
        // A target is named throughout reset, and nothing may move.
        target(0, 0, 0, 0);
        dut->rst = 1;
        for (int i = 0; i < 8; i++) {
            step();
            if (i > 0 && (dut->fill_req_valid || dut->win_valid || dut->win_stall || dut->win_ready ||
                          dut->win_fail)) {
                printf("ERROR: an output moved while in reset\n");
                errors++;
            }
        }
        dut->pf_valid = 0;
        dut->rst = 0;
        step();
        dut->pp_valid = 3;
        for (int i = 0; i < 4; i++) step();
        named = false;
    }

    ~Bench() { delete dut; }

    // Bank b names reference index 1 of list 0 as POC poc in slot s.
    void set_bank(int bank, int poc, int slot, int picnum = 0, int width = 0, int height = 0) {
        VlWide<10> &pp = bank ? dut->pp_bank1 : dut->pp_bank0;
        for (int w = 0; w < 10; w++) pp[w] = 0;
        put_bits(pp, 0, 1, bank);
        put_bits(pp, 1, 8, picnum);
        put_bits(pp, 26, 3, 2);           // two references in list 0
        put_bits(pp, 35, 2, 1);           // cached index 1
        put_bits(pp, 64, 12, width ? width : PIC_W);
        put_bits(pp, 76, 12, height ? height : PIC_H);
        put_bits(pp, 128 + 16 * 0, 16, 999);
        put_bits(pp, 128 + 16 * 1, 16, poc);
        put_bits(pp, 256 + 2 * 1, 2, slot);
    }

    void drive_slots() {
        uint64_t wm = 0, poc = 0, gen = 0;
        for (int s = 0; s < 4; s++) {
            wm |= (uint64_t)(slots[s].wm & 0xfff) << (12 * s);
            poc |= (uint64_t)(slots[s].poc & 0xffff) << (16 * s);
            gen |= (uint64_t)(slots[s].gen & 0xff) << (8 * s);
        }
        dut->slot_wm_luma = wm;
        dut->slot_poc = poc;
        dut->slot_gen = (uint32_t)gen;
    }

    // ---- one clock ----
    void step() {
        int phase = (int)(cycle % 4);
        dut->tdm_phase = phase;
        if (wm_growth >= 0 && cycle % 4 == 0 && slots[wm_growth].wm < PIC_H) slots[wm_growth].wm++;
        drive_slots();

        // ---- store manager: responses in request order ----
        dut->fill_rsp_valid = 0;
        if (!fill_queue.empty() && cycle >= fill_due && !rng.chance(15)) {
            const FillReq &q = fill_queue.front();
            bool current = q.gen == slots[q.slot].gen;
            for (int w = 0; w < 5; w++) dut->fill_rsp[w] = 0;
            // beat k from the first half of the strip row, beat k + 4 from the second
            for (int k = 0; k < 16; k++) {
                int x = q.x0 + 8 * fill_beat + 24 * (k / 8) + k;
                uint8_t v = current ? slots[q.slot].at(x, q.row) : (uint8_t)rng.next();
                put_bits(dut->fill_rsp, 8 * k, 8, v);
            }
            put_bits(dut->fill_rsp, 128, 2, fill_beat);
            put_bits(dut->fill_rsp, 130, 1, 0);
            put_bits(dut->fill_rsp, 131, 3, q.strip);
            put_bits(dut->fill_rsp, 134, 8, q.srow);
            put_bits(dut->fill_rsp, 142, 1, current);
            if (!current) stale_beats++;
            dut->fill_rsp_valid = 1;
            if (++fill_beat == 4) {
                fill_beat = 0;
                fill_queue.pop_front();
                fill_due = cycle + rng.range(0, 6);
            }
        }
        dut->fill_req_rdy = rng.chance(70);

        // ---- lanes ----
        if (busy_lanes) {
            for (int i = 0; i < LANE_COUNT; i++)
                if (lane_queue[i].size() < 2) queue_patch(i, busy_slot, random_x(busy_slot), random_y(busy_slot));
        }
        dut->rd_valid = 0;
        for (int i = 0; i < LANE_COUNT; i++) {
            if (i / 2 != phase || lane_queue[i].empty()) continue;
            const Patch &p = lane_queue[i].front();
            dut->rd_valid |= 1u << i;
            dut->rd_slot = (dut->rd_slot & ~(1u << i)) | (p.slot << i);
            put_bits(dut->rd_x, 13 * i, 13, (uint32_t)p.x & 0x1fff);
            put_bits(dut->rd_y, 13 * i, 13, (uint32_t)p.y & 0x1fff);
        }

        if (drop_percent && named) dut->pf_valid = !drop_rng.chance(drop_percent);

        dut->clk = 0;
        dut->eval();

        // ---- observe ----
        // A fill may begin only while pf_valid is high.
        if (dut->rootp->sbm_window_cache__DOT__fill__DOT__start_q) {
            if (!dut->pf_valid) drops_at_start++;
            if (dut->rootp->sbm_window_cache__DOT__fill__DOT__start_go && !dut->pf_valid) {
                if (late_starts++ < 5)
                    printf("ERROR cycle %llu: a fill started while pf_valid was low\n", (unsigned long long)cycle);
                errors++;
            }
        }
        // A request is answered by the registered stall one clock later.
        for (int i = 0; i < LANE_COUNT; i++) {
            if (!((asked >> i) & 1)) continue;
            if ((dut->win_stall >> i) & 1) { stalls++; continue; }
            Patch p = lane_queue[i].front();
            lane_queue[i].pop_front();
            p.due = cycle - 1 + WIN_LATENCY;
            expected[i % 2].push_back(p);
        }
        for (int i = 0; i < LANE_COUNT; i++)
            if (((dut->win_stall >> i) & 1) && i / 2 != ((phase + 3) & 3)) {
                printf("ERROR cycle %llu: stall for lane %d outside its slot\n", (unsigned long long)cycle, i);
                errors++;
            }
        asked = dut->rd_valid;
        if (LANE_COUNT < 8 && dut->win_stall) {
            printf("ERROR cycle %llu: stall although free slots exist\n", (unsigned long long)cycle);
            errors++;
        }
        for (int port = 0; port < 2; port++) {
            bool v = (dut->win_valid >> port) & 1;
            bool want = !expected[port].empty() && expected[port].front().due == cycle;
            if (v != want) {
                if (errors < 20) printf("ERROR cycle %llu: port %d valid %d, expected %d\n", (unsigned long long)cycle, port, v, want);
                errors++;
            }
            if (!want) continue;
            Patch p = expected[port].front();
            expected[port].pop_front();
            int lane = (dut->win_lane >> (3 * port)) & 7;
            int bad = 0;
            for (int b = 0; b < 25; b++)
                if ((uint8_t)get_bits(dut->win_data, 200 * port + 8 * b, 8) != p.bytes[b]) bad++;
            if (lane != p.lane || bad) {
                if (errors < 20)
                    printf("ERROR cycle %llu: lane %d slot %d patch (%d,%d): lane tag %d, %d samples wrong\n",
                           (unsigned long long)cycle, p.lane, p.slot, p.x, p.y, lane, bad);
                errors++;
            }
            patches_checked++;
        }
        if (dut->fill_req_valid && dut->fill_req_rdy) {
            uint64_t r = dut->fill_req;
            FillReq q;
            q.strip = (r >> 1) & 7; q.slot = (r >> 4) & 3; q.gen = (r >> 6) & 0xff;
            q.x0 = (r >> 14) & 0x7ff; q.row = (r >> 25) & 0xfff; q.srow = (r >> 37) & 0xff;
            // A request of an older generation is answered stale, so only
            // a current one must lie below the watermark. The cache clamps
            // every row into the picture itself.
            bool current = q.gen == slots[q.slot].gen;
            if ((r & 1) || q.row >= PIC_H || (current && q.row >= slots[q.slot].wm) || q.x0 % 64 || q.x0 >= PIC_W) {
                printf("ERROR cycle %llu: bad fill request row %d wm %d x0 %d\n", (unsigned long long)cycle, q.row,
                       slots[q.slot].wm, q.x0);
                errors++;
            }
            if (fill_queue.empty()) fill_due = cycle + rng.range(4, 30);
            fill_queue.push_back(q);
            fill_requests++;
        }
        if (dut->win_fail) fail_seen = true;

        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    // ---- helpers ----
    int random_x(int s) { return ctu_col[s] * 128 + rng.range(-64, 187); }
    int random_y(int s) { return ctu_row[s] * 128 + rng.range(-32, 155); }

    void queue_patch(int lane, int s, int x, int y) {
        Patch p;
        p.lane = lane; p.slot = s; p.x = x; p.y = y;
        const Slot &ref = slots[ctu_slot_ref[s]];
        for (int j = 0; j < 5; j++)
            for (int i = 0; i < 5; i++) p.bytes[5 * j + i] = ref.at(x + i, y + j);
        lane_queue[lane].push_back(p);
    }

    void target(int s, int bank, int col, int row) {
        ctu_col[s] = col;
        ctu_row[s] = row;
        named = true;
        dut->pf_valid = 1;
        dut->pf_target = (uint16_t)((s << 9) | (row << 5) | (col << 1) | bank);
    }

    bool wait_ready(int limit) {
        for (int i = 0; i < 6; i++) step();
        for (int i = 0; i < limit; i++) {
            if (dut->win_ready) return true;
            step();
        }
        printf("ERROR cycle %llu: window never became ready\n", (unsigned long long)cycle);
        errors++;
        return false;
    }

    void drain() {
        for (int i = 0; i < 200000; i++) {
            bool idle = expected[0].empty() && expected[1].empty();
            for (int l = 0; l < LANE_COUNT; l++) idle &= lane_queue[l].empty();
            if (idle) return;
            step();
        }
        printf("ERROR: lane requests never drained\n");
        errors++;
    }

    // Every patch origin of the window, spread over the lanes.
    void read_all(int s) {
        int lane = 0;
        for (int y = ctu_row[s] * 128 - 32; y <= ctu_row[s] * 128 + 155; y++) {
            for (int x = ctu_col[s] * 128 - 64; x <= ctu_col[s] * 128 + 187; x++) {
                queue_patch(lane, s, x, y);
                lane = (lane + 1) % LANE_COUNT;
            }
            while (lane_queue[0].size() > 64) step();
        }
        drain();
    }

    void read_random(int n) {
        for (int k = 0; k < n; k++) {
            int s = rng.range(0, 1);
            if (!live[s]) s = 1 - s;
            queue_patch(rng.range(0, LANE_COUNT - 1), s, random_x(s), random_y(s));
            if (k % 64 == 63) while (lane_queue[0].size() > 16) step();
        }
        drain();
    }

    void free_slot(int s) {
        live[s] = false;
        dut->slot_free &= ~(1u << s);
        step();
        dut->slot_free |= 1u << s;
        step();
    }
};

// ---- fill time at row and picture changes ----------------------------
// Two pictures in raster order. A CTU is named when the CTU two before
// it has released its slot, and the CTU before it releases its own slot
// COSTING clocks later, as if the lanes took that long. At 832x480, with
// 13 strips a row and 4 CTU rows, the first window of the second
// picture falls on ring positions of the last window of the first
// unless the picture's ring offset moves it. At 720x408 the last strip
// of a row and the last CTU row are partly outside the picture.
//
// With quick set, bank 0 first holds a 640x360 picture, and the second
// picture's bank is loaded one clock after the first picture's, so the
// second ring offset must already use the new strip and row counts.
static int raster_timing(uint64_t seed, int width, int height, bool quick = false) {
    const int COSTING = 6000;
    PIC_W = width;
    PIC_H = height;
    Bench t(seed);
    if (quick) {
        t.set_bank(0, 10, 0, 3, 640, 360);
        for (int i = 0; i < 8; i++) t.step();
        t.set_bank(0, 10, 0, 1);
        t.step();
        t.set_bank(1, 11, 1, 2);
    } else {
        t.set_bank(0, 10, 0, 1);
    }
    for (int i = 0; i < 4; i++) t.step();

    const int cols = (PIC_W + 127) / 128, rows = (PIC_H + 127) / 128;
    int ordinary = 0, row_change = 0, picture_change = 0, n = 0;
    for (int pic = 0; pic < 2; pic++) {
        for (int row = 0; row < rows; row++) {
            for (int col = 0; col < cols; col++, n++) {
                int s = n % 2;
                // The second picture is loaded while the first is costed.
                if (!quick && pic == 0 && row == 1 && col == 0) t.set_bank(1, 11, 1, 2);
                t.ctu_slot_ref[s] = pic;
                t.target(s, pic, col, row);
                uint64_t start = t.cycle, ready = 0;
                bool released = n == 0;
                for (int i = 0; i < 400000 && !(ready && released); i++) {
                    t.step();
                    if (!released && t.cycle >= start + COSTING) {
                        t.free_slot(1 - s);
                        released = true;
                    }
                    if (!ready && t.cycle > start + 6 && t.dut->win_ready) ready = t.cycle;
                }
                if (!ready) {
                    printf("ERROR: CTU (%d,%d) of picture %d never became ready\n", col, row, pic);
                    return t.errors + 1;
                }
                int fill = (int)(ready - start);
                if (pic == 1 && row == 0 && col == 0) picture_change = fill;
                else if (col == 0 && row > 0) row_change = std::max(row_change, fill);
                else if (col > 0 && col < cols - 1) ordinary = std::max(ordinary, fill);

                t.live[s] = true;
                for (int k = 0; k < 200; k++) t.queue_patch(k % LANE_COUNT, s, t.random_x(s), t.random_y(s));
                t.drain();
            }
        }
    }

    // A change may cost a tenth more than the slowest ordinary CTU, which
    // covers the spread of the store's response times.
    printf("fill clocks at %dx%d%s: ordinary CTU up to %d, row change up to %d, picture change %d\n", width, height,
           quick ? " after quick loads" : "", ordinary, row_change, picture_change);
    int limit = ordinary + ordinary / 10;
    if (row_change > limit) {
        printf("ERROR: a row change fills in %d clocks, more than %d\n", row_change, limit);
        t.errors++;
    }
    if (picture_change > limit) {
        printf("ERROR: the picture change fills in %d clocks, more than %d\n", picture_change, limit);
        t.errors++;
    }
    printf("raster timing: %d patches, %d errors\n", t.patches_checked, t.errors);
    return t.errors;
}

// ---- prefetch valid dropping for single clocks -----------------------
// The scheduler lowers pf_valid when no CTU slot is open. Here it falls
// for one clock at random while CTUs are fetched in raster order, and a
// fill must never begin in a clock where it is low.
static int valid_drops(uint64_t seed) {
    PIC_W = 640;
    PIC_H = 360;
    Bench b(seed);
    b.drop_rng = Rng(seed + 1000);
    b.drop_percent = 20;
    const int cols = PIC_W / 128, rows = (PIC_H + 127) / 128;
    for (int n = 0; n < cols * rows; n++) {
        int s = n % 2;
        if (n >= 2) b.free_slot(s);
        b.target(s, 0, n % cols, n / cols);
        if (b.wait_ready(400000)) b.live[s] = true;
        b.read_random(300);
    }
    printf("pf_valid drops: %d met a pending start, %d fills started while low, %d patches, %d errors\n",
           b.drops_at_start, b.late_starts, b.patches_checked, b.errors);
    if (b.drops_at_start == 0) {
        printf("ERROR: no drop of pf_valid met a pending start\n");
        b.errors++;
    }
    return b.errors;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (!strncmp(argv[i], "--seed=", 7)) seed = strtoull(argv[i] + 7, 0, 10);
    Bench b(seed);

    // ---- CTUs in raster order, each fetched while lanes read the other ----
    const int cols = PIC_W / 128, rows = (PIC_H + 127) / 128;
    for (int n = 0; n < cols * rows; n++) {
        int s = n % 2, col = n % cols, row = n / cols;
        bool last = n == cols * rows - 1;
        if (n >= 2) b.free_slot(s);
        b.busy_lanes = n > 0;
        b.busy_slot = 1 - s;
        b.target(s, 0, col, row);
        if (last) {
            // The slot is rewritten with new samples after the first
            // requests, so beats of the old generation return stale.
            int before = b.fill_requests;
            for (int i = 0; i < 100000 && b.fill_requests < before + 40; i++) b.step();
            b.busy_lanes = false;
            b.drain();
            for (auto &p : b.slots[0].pix) p = (uint8_t)b.rng.next();
            b.slots[0].gen = (b.slots[0].gen + 1) & 0xff;
            b.slots[0].wm = 0;
            b.wm_growth = 0;
            b.live[1 - s] = false;
            b.dut->slot_rewrite = 1;
            b.step();
            b.dut->slot_rewrite = 0;
            b.fail_seen = false;
        }
        if (b.wait_ready(400000)) b.live[s] = true;
        b.busy_lanes = false;
        b.drain();
        if (n == 0 || last) b.read_all(s);
        else b.read_random(1500);
        printf("CTU (%d,%d) in slot %d: %d patches, %d fill requests, %d stalls, %d errors\n", col, row, s,
               b.patches_checked, b.fill_requests, b.stalls, b.errors);
    }
    if (!b.fail_seen) { printf("ERROR: rows not stored was never flagged while the watermark grew\n"); b.errors++; }
    if (b.stale_beats == 0) { printf("ERROR: no stale beat was returned\n"); b.errors++; }

    // ---- a window that collides with a queued CTU's strips waits ----
    // The other CTU slot holds the bottom-right window. CTU (1,0) needs
    // two of its ring positions, so it must wait and the queued window
    // must read back intact.
    int held = (cols * rows - 1) % 2, other = 1 - held;
    b.free_slot(other);
    b.target(other, 0, 1, 0);
    for (int i = 0; i < 3000; i++) b.step();
    if (b.dut->win_ready) { printf("ERROR: a strip of a queued CTU was evicted\n"); b.errors++; }
    for (int k = 0; k < 2000; k++) b.queue_patch(k % LANE_COUNT, held, b.random_x(held), b.random_y(held));
    b.drain();
    b.free_slot(held);
    if (b.wait_ready(400000)) b.live[other] = true;
    b.read_random(1000);
    printf("collision: %d patches, %d errors\n", b.patches_checked, b.errors);

    // ---- reference POC not in the slot ----
    b.free_slot(0);
    int requests = b.fill_requests;
    b.target(0, 1, 3, 1);
    b.fail_seen = false;
    for (int i = 0; i < 2000; i++) b.step();
    if (!b.fail_seen || b.dut->win_ready || b.fill_requests != requests) {
        printf("ERROR: POC mismatch not flagged (fail %d ready %d requests %d)\n", b.fail_seen, b.dut->win_ready,
               b.fill_requests - requests);
        b.errors++;
    }

    // ---- core reset in mid-fill ----
    // The store manager shares the core reset, so its queue is dropped
    // and the slot is loaded again with new samples under the same
    // generation. CTU (1,0), whose strips were resident, is named on the
    // first clock after the reset and must be fetched again.
    b.dut->pf_valid = 0;
    b.named = false;
    b.step();
    b.free_slot(0);
    b.free_slot(1);
    b.target(1, 0, 3, 0);
    requests = b.fill_requests;
    for (int i = 0; i < 100000 && b.fill_requests < requests + 30; i++) b.step();
    b.dut->rst = 1;
    b.dut->pp_valid = 1;
    for (int i = 0; i < 3; i++) {
        b.step();
        if (i > 0 && (b.dut->fill_req_valid || b.dut->win_valid || b.dut->win_stall || b.dut->win_ready)) {
            printf("ERROR: an output moved during the mid-fill reset\n");
            b.errors++;
        }
    }
    for (auto &p : b.slots[0].pix) p = (uint8_t)b.rng.next();
    b.dut->rst = 0;
    b.step();
    b.dut->pp_valid = 3;
    b.fill_queue.clear();
    b.fill_beat = 0;
    b.expected[0].clear();
    b.expected[1].clear();
    for (int l = 0; l < 8; l++) b.lane_queue[l].clear();
    b.live[0] = b.live[1] = false;
    b.target(0, 0, 1, 0);
    if (b.wait_ready(400000)) b.live[0] = true;
    b.read_all(0);
    printf("reset in mid-fill: %d patches, %d errors\n", b.patches_checked, b.errors);

    if (LANE_COUNT == 8 && b.stalls == 0) { printf("ERROR: no fill ever took a lane slot\n"); b.errors++; }
    int errors = b.errors + raster_timing(seed, 832, 480) + raster_timing(seed, 720, 408) +
                 raster_timing(seed, 832, 480, true) + valid_drops(seed);
    printf("%s tb_window_cache lanes %d seed %llu: %d patches, %d fill requests, %d stalls, %d errors\n",
           errors ? "FAIL" : "PASS", LANE_COUNT, (unsigned long long)seed, b.patches_checked, b.fill_requests,
           b.stalls, errors);
    return errors ? 1 : 0;
}
