// ===================================================================
// tb_efficiency.cpp : lane efficiency on the worst-case CTU load
// ===================================================================
// The costing block runs with its real scheduler, collector, CTU store,
// window caches and lanes. Derivation engines, the collocated loader,
// the store manager and the host are models in this file.
#include "Vsbm_costing.h"
#include "verilated.h"
#include "tb_common.h"

#include <cstdlib>
#include <deque>
#include <memory>
#include <vector>

#ifndef TB_LANES
#define TB_LANES 7
#endif

static const int LANES = TB_LANES;
static const int TASK_W = 95;
static const int CAND_W = 35;

// ---- load and models ----------------------------------------------
static const int WIDTH = 640, HEIGHT = 256;
static const int CTUS = (WIDTH / 128) * (HEIGHT / 128);
static const int CUS = 64;                 // four layers of 16 CUs of 32x32
static const int CANDS = 5;                // all bi-predicted
static const int SUBBLOCKS = 64;
// seven lanes at 105 MHz on grade 8, eight at 95 MHz on grade 7
static const double TARGET = LANES == 8 ? 0.873 : 0.903;

// Engine phases follow the derivation block's figures for a 32x32 CU:
// about 203 clocks to build a list of five with two bi-predicted
// inherited candidates, overlapped with the emission of the previous
// CU, then per candidate a record, 9 clocks of setup and 64 task issues
// at one a clock into a 16-entry FIFO, 4 clocks deep.
struct Options {
    int derive_clocks = 203;
    int cand_gap = 9;
    int fifo_depth = 16;
    int fifo_latency = 4;
    int fill_latency = 40;
    int fill_spacing = 12;                 // clocks per strip row of SDRAM time
    int load_clocks = 4400;                // one CTU message at the full link rate
    int dir = 3;                           // bi-prediction, or 1 for list 0 only
};

struct Tb {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsbm_costing> top;
    Checker &check;
    Options opt;
    long cycle = 0;

    // host
    int sent = 0, host_state = 0, host_slot = 0;
    long host_time = 0;

    // store manager: fill responses
    struct Fill { long start; uint64_t req; };
    std::deque<Fill> fills;
    long fill_next = 0;
    int fill_beat = 0;

    // collocated loader
    int col_busy = 0, col_slot = 0, col_ready = 0;

    // engines
    struct Task { long ready; int cu, cand, task, slot; };
    struct Engine {
        int derive = 0, next_slot = 0, next_cu = 0, wait = 0;
        int state = 0, slot = 0, cu = 0, cand = 0, task = 0, gap = 0;
        bool record = false;
        std::deque<Task> fifo;
        uint32_t seed = 1;
    } engine[2];

    // results
    std::vector<long> result_at;
    int beats = 0, cus_seen = 0, flagged = 0;
    bool in_result = false;

    // lane accounting
    long busy_total = 0, first_busy = -1, last_busy = -1;
    std::vector<long> busy_at_result;

    Tb(Checker &c) : check(c)
    {
        context.reset(new VerilatedContext);
        top.reset(new Vsbm_costing(context.get()));
    }

    void load_picture()
    {
        auto &bank = top->pp_bank0;
        for (int i = 0; i < 10; ++i)
            bank[i] = 0;
        set_bits(bank, 1, 8, 1);                // picture number
        set_bits(bank, 9, 16, 8);               // POC
        set_bits(bank, 26, 3, 2);               // two references per list
        set_bits(bank, 29, 3, 2);
        set_bits(bank, 32, 1, 1);
        set_bits(bank, 39, 2, 3);               // SbTMVP and affine
        set_bits(bank, 42, 3, 5);
        set_bits(bank, 64, 12, WIDTH);
        set_bits(bank, 76, 12, HEIGHT);
        for (int k = 0; k < 4; ++k) {
            set_bits(bank, 128 + 16 * k, 16, 4 - k);    // list 0 POCs 4, 3
            set_bits(bank, 192 + 16 * k, 16, 12 + k);   // list 1 POCs 12, 13
            set_bits(bank, 256 + 2 * k, 2, k);          // list 0 slots 0, 1
            set_bits(bank, 264 + 2 * k, 2, 3 - k);      // list 1 slots 3, 2
        }
        top->pp_valid = 1;
    }

    uint32_t rnd(Engine &en)
    {
        en.seed = en.seed * 1103515245u + 12345u;
        return en.seed >> 8;
    }

    void drive()
    {
        auto &t = *top;
        t.ctu_ev_valid = 0;
        t.flush = 0;
        t.slot_rewrite = 0;
        t.cs_wr_en = 0;
        t.pob_valid = 0;
        t.ob_ready = 1;

        int poc[4] = {4, 3, 13, 12};
        for (int r = 0; r < 4; ++r) {
            set_bits(t.slot_poc, 16 * r, 16, poc[r]);
            set_bits(t.slot_wm_luma, 12 * r, 12, HEIGHT);
            set_bits(t.slot_wm_motion, 8 * r, 8, HEIGHT / 16);
            set_bits(t.slot_gen, 8 * r, 8, 1);
        }

        // fills: four beat pairs a request, paced by the SDRAM time per row
        t.fill_req_rdy = fills.size() < 8;
        t.fill_rsp_valid = 0;
        if (!fills.empty() && fills.front().start <= cycle) {
            uint64_t req = fills.front().req;
            uint64_t list = req & 1, strip = (req >> 1) & 7, srow = (req >> 37) & 0xff;
            VlWide<5> rsp;
            rsp[0] = 0x01010101u * (cycle & 0xff);
            rsp[1] = 0x02020202u;
            rsp[2] = 0x03030303u;
            rsp[3] = 0x04040404u;
            rsp[4] = uint32_t(fill_beat) | uint32_t(list) << 2 | uint32_t(strip) << 3 |
                     uint32_t(srow) << 6 | 1u << 14;
            t.fill_rsp = rsp;
            t.fill_rsp_valid = 1;
        }

        // collocated loader
        t.ctu_col_req_ready = col_busy == 0;
        t.ctu_col_ready = col_ready;

        // engines
        t.cu_req_ready = 0;
        t.cand_valid = 0;
        t.task_valid = 0;
        for (int e = 0; e < 2; ++e) {
            Engine &en = engine[e];
            if (en.derive == 0)
                t.cu_req_ready |= 1 << e;
            if (en.state == 2 && en.record) {
                uint64_t rec = uint64_t(en.cu) | uint64_t(en.cand) << 6 | uint64_t(3) << 9 | uint64_t(opt.dir) << 12 |
                               uint64_t(en.slot) << 22 | uint64_t(en.cand == CANDS - 1) << 23 |
                               uint64_t(SUBBLOCKS) << 24;
                set_bits(t.cand, e * CAND_W, CAND_W, rec);
                t.cand_valid |= 1 << e;
            }
            if (!en.fifo.empty() && en.fifo.front().ready <= cycle) {
                const Task &tk = en.fifo.front();
                en.seed = 77 + tk.cu * 31 + e + tk.cand * 7 + tk.task * 13;
                int layer_pos = tk.cu % 16;
                int sbx = (layer_pos % 4) * 8 + tk.task % 8;
                int sby = (layer_pos / 4) * 8 + tk.task / 8;
                uint64_t mv0 = ((rnd(en) % 256) - 128) & 0x3ffff, mv0y = ((rnd(en) % 256) - 128) & 0x3ffff;
                uint64_t mv1 = ((rnd(en) % 256) - 128) & 0x3ffff, mv1y = ((rnd(en) % 256) - 128) & 0x3ffff;
                int base = e * TASK_W;
                set_bits(t.task_data, base + 0, 6, tk.cu);
                set_bits(t.task_data, base + 6, 3, tk.cand);
                set_bits(t.task_data, base + 9, 1, tk.slot);
                set_bits(t.task_data, base + 10, 5, sbx);
                set_bits(t.task_data, base + 15, 5, sby);
                set_bits(t.task_data, base + 20, 2, opt.dir);
                set_bits(t.task_data, base + 22, 18, mv0);
                set_bits(t.task_data, base + 40, 18, mv0y);
                set_bits(t.task_data, base + 58, 18, mv1);
                set_bits(t.task_data, base + 76, 18, mv1y);
                set_bits(t.task_data, base + 94, 1, tk.task == SUBBLOCKS - 1);
                t.task_valid |= 1 << e;
            }
        }

        host_drive();
    }

    void host_drive()
    {
        auto &t = *top;
        if (sent >= CTUS)
            return;
        int x = sent % (WIDTH / 128), y = sent / (WIDTH / 128);
        uint64_t hdr = 1 | uint64_t(x) << 8 | uint64_t(y) << 12 | uint64_t(CUS) << 16 | uint64_t(sent) << 56;
        if (host_state == 0 && sent < t.ctu_grant) {
            if (!check.expect(t.slot_free != 0, "CTU %d: no free slot", sent))
                return;
            host_slot = (t.slot_free & 1) ? 0 : 1;
            t.ctu_ev_valid = 1;
            t.ctu_ev_kind = 0;
            t.ctu_ev_slot = host_slot;
            t.ctu_ev_hdr = hdr;
            host_state = 1;
            host_time = cycle + opt.load_clocks;
        } else if (host_state == 1 && cycle >= host_time) {
            t.ctu_ev_valid = 1;
            t.ctu_ev_kind = 1;
            t.ctu_ev_slot = host_slot;
            t.ctu_ev_hdr = hdr;
            host_state = 0;
            ++sent;
        }
    }

    void edge()
    {
        auto &t = *top;

        // fills
        if (t.fill_req_valid && t.fill_req_rdy) {
            uint64_t req = get_bits(t.fill_req, 0, 48);
            long start = std::max(cycle + opt.fill_latency, fill_next);
            fill_next = start + opt.fill_spacing;
            fills.push_back({start, req});
        }
        if (t.fill_rsp_valid && ++fill_beat == 4) {
            fill_beat = 0;
            fills.pop_front();
        }

        // collocated loader
        if (col_busy > 0 && --col_busy == 0)
            col_ready |= 1 << col_slot;
        if (t.ctu_col_req_valid && t.ctu_col_req_ready) {
            col_slot = t.ctu_col_req_slot;
            col_ready &= ~(1 << col_slot);
            col_busy = 150;
        }

        // engines: the list of the next CU is derived while the
        // emitter sends a record and 64 tasks per candidate
        for (int e = 0; e < 2; ++e) {
            Engine &en = engine[e];
            const bool emitter_idle = en.state == 0;
            if (!en.fifo.empty() && en.fifo.front().ready <= cycle && ((t.task_ready >> e) & 1))
                en.fifo.pop_front();

            if (en.state == 2 && en.record && ((t.cand_ready >> e) & 1)) {
                en.record = false;
                en.gap = opt.cand_gap;
            } else if (en.state == 2 && en.gap > 0) {
                --en.gap;
            } else if (en.state == 2 && !en.record && (int)en.fifo.size() < opt.fifo_depth) {
                en.fifo.push_back({cycle + opt.fifo_latency, en.cu, en.cand, en.task, en.slot});
                if (++en.task == SUBBLOCKS) {
                    en.task = 0;
                    en.record = true;
                    if (++en.cand == CANDS)
                        en.state = 0;
                }
            }

            if (en.derive == 0 && ((t.cu_req_valid >> e) & 1)) {
                uint32_t req = (t.cu_req >> (16 * e)) & 0xffff;
                en.next_slot = req & 1;
                en.next_cu = (req >> 1) & 63;
                en.derive = 1;
                en.wait = opt.derive_clocks;
            } else if (en.derive == 1 && --en.wait == 0) {
                en.derive = 2;
            } else if (en.derive == 2 && emitter_idle) {
                en.derive = 0;
                en.state = 2;
                en.slot = en.next_slot;
                en.cu = en.next_cu;
                en.cand = 0;
                en.task = 0;
                en.record = true;
            }
        }

        // lanes
        int busy = __builtin_popcount(t.lane_busy);
        if (busy) {
            if (first_busy < 0)
                first_busy = cycle;
            last_busy = cycle;
        }
        busy_total += busy;
        check.expect(!t.lane_fault, "lane fault at clock %ld", cycle);

        // results
        if (t.ob_valid && t.ob_ready) {
            if (t.ob_kind == 0) {
                in_result = (t.ob_data & 0xff) == 0x81;
                beats = 0;
            } else if (t.ob_kind == 1 && in_result) {
                if (beats == 0) {
                    int index = field(t.ob_data, 23, 8), ncu = field(t.ob_data, 16, 7);
                    check.expect(index == (int)result_at.size() && ncu == CUS && field(t.ob_data, 31, 4) == 0,
                                 "RESULT %d: index %d, %d CUs, status %d", (int)result_at.size(), index, ncu,
                                 (int)field(t.ob_data, 31, 4));
                } else if (beats % 4 == 1) {
                    ++cus_seen;
                    check.expect(field(t.ob_data, 6, 3) == CANDS, "CU with %d candidates",
                                 (int)field(t.ob_data, 6, 3));
                } else {
                    for (int h = 0; h < 2; ++h) {
                        uint32_t word = t.ob_data >> (32 * h);
                        if (((beats % 4) != 0 || h == 0) && ((word >> 23) & 15))
                            ++flagged;
                    }
                }
                ++beats;
            } else if (t.ob_kind == 2 && in_result) {
                result_at.push_back(cycle);
                busy_at_result.push_back(busy_total);
                in_result = false;
            }
        }
    }

    void run()
    {
        auto &t = *top;
        t.rst = 1;
        t.clk = 0;
        t.eval();
        for (int i = 0; i < 4; ++i) {
            t.clk = 1; t.eval();
            t.clk = 0; t.eval();
        }
        t.rst = 0;
        load_picture();

        for (cycle = 0; cycle < 2000000 && (int)result_at.size() < CTUS; ++cycle) {
            drive();
            t.eval();
            edge();
            t.clk = 1;
            t.eval();
            t.clk = 0;
            t.eval();
        }
    }
};

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Checker check("tb_efficiency");
    Tb tb(check);
    for (int i = 1; i < argc; ++i) {
        if (sscanf(argv[i], "+derive=%d", &tb.opt.derive_clocks) == 1)
            continue;
        if (sscanf(argv[i], "+spacing=%d", &tb.opt.fill_spacing) == 1)
            continue;
        if (sscanf(argv[i], "+gap=%d", &tb.opt.cand_gap) == 1)
            continue;
        if (sscanf(argv[i], "+dir=%d", &tb.opt.dir) == 1)
            continue;
    }
    tb.run();

    int results = tb.result_at.size();
    check.expect(results == CTUS, "%d of %d CTUs reported", results, CTUS);
    check.expect(tb.cus_seen == CTUS * CUS, "%d CUs reported", tb.cus_seen);
    check.expect(tb.flagged == 0, "%d candidates flagged", tb.flagged);

    // whole run, and the steady state between the first and last results
    double whole = tb.last_busy > tb.first_busy
                       ? double(tb.busy_total) / (LANES * double(tb.last_busy - tb.first_busy + 1)) : 0;
    double steady = 0, per_ctu = 0;
    if (results >= 3) {
        long span = tb.result_at[results - 2] - tb.result_at[0];
        steady = double(tb.busy_at_result[results - 2] - tb.busy_at_result[0]) / (LANES * double(span));
        per_ctu = double(span) / (results - 2);
    }
    printf("load: %d CTUs of %d CUs, %d %s candidates of %d subblocks, list %d clocks, %d between candidates\n",
           CTUS, CUS, CANDS, tb.opt.dir == 3 ? "bi" : "uni", SUBBLOCKS, tb.opt.derive_clocks, tb.opt.cand_gap);
    printf("lane efficiency: %.1f %% steady, %.1f %% whole run, %.0f clocks per CTU, target %.1f %%\n",
           100 * steady, 100 * whole, per_ctu, 100 * TARGET);
    check.expect(steady >= TARGET, "steady lane efficiency %.3f below %.3f", steady, TARGET);
    return check.finish();
}
