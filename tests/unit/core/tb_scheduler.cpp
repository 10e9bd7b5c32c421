// ===================================================================
// tb_scheduler.cpp : scheduler grants, prefetch, dispatch and flush
// ===================================================================
#include "Vsbm_scheduler.h"
#include "verilated.h"
#include "tb_common.h"

#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <vector>

static const int LANES = 7;
static const int TASK_W = 95;

// ---- scenario -----------------------------------------------------
enum Kind { GOOD, BARE_DROP, LATE_DROP, BAD_HEADER, BAD_AT_END };

struct Picture {
    int bank, picnum, poc, width, height;
    bool p_slice;
};

struct CtuPlan {
    int picture = 0;
    Kind kind = GOOD;
    int header_status = 0;
    std::vector<std::vector<int>> ntask;   // per CU, per candidate
};

struct Config {
    const char *name = "";
    std::vector<Picture> pictures;
    std::vector<CtuPlan> ctus;
    int derive_clocks = 60;
    int load_clocks = 300;
    int header_wait = 40;                  // longest wait from grant to header
    long block_from = -1, block_to = -1;   // caches not ready
    long fail_from = -1, fail_to = -1;     // caches answer with a failure
    long flush_at = -1;                    // flush, or restart at training
    long load_after_flush = 0;             // hold the next picture start after a flush
    bool restart = false;
    long rewrite_at = -1;                  // rewrite of reference slot 2
    int after_flush = 0;                   // CTUs of the plan sent after a flush
    double min_busy = 0.0;
    bool cache_lag = true;                 // win_ready two clocks behind the target
    long max_cycles = 400000;
};

// ---- testbench state ----------------------------------------------
struct Tb {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsbm_scheduler> top;
    Checker &check;
    const Config &cfg;
    long cycle = 0;

    // reference slots: POC, luma and motion watermarks
    int ref_poc[4] = {100, 101, 102, 103};
    int wm_luma[4] = {1088, 1088, 1088, 1088};
    int wm_motion[4] = {68, 68, 68, 68};

    // host
    int loaded = 0;                        // pictures loaded so far
    int picnum_seen[2] = {-1, -1};
    size_t next_ctu = 0;
    int host_index = 0;                    // CTU message index
    int host_state = 0;
    long host_time = 0;
    int host_slot = 0;
    std::map<int, int> promised;           // CTU message index -> slot
    std::map<int, size_t> plan_of;         // CTU message index -> plan entry
    int slot_ctu[2] = {-1, -1};            // CTU message index per slot
    long header_at[2] = {-1, -1};          // clock of each slot's header
    std::deque<int> expect_order;          // indices awaiting a report
    std::map<int, int> expect_status;
    int grants = 0;
    size_t grant_pos = 0;                  // plan entry of the next grant
    bool flushed_session = false;
    int session = 0;
    int uid(int index) { return session * 1000 + index; }
    std::vector<size_t> positions;         // plan entries in grant order

    // caches
    uint32_t pf_last = 0xffffffff;
    long pf_ready_at = 0;
    long pf_changed_at = 0;
    bool win_ok = false;
    bool win_seen[2] = {false, false};
    long failed_answers = 0;
    long blocked_waits = 0;

    // window held for each CTU slot, as the caches keep it
    int window[2] = {-1, -1};
    bool window_answered[2] = {false, false};
    int slot_free_last = 0;
    long reload_at = -1;                   // picture start after the flush
    int guess_grants = 0;
    long window_errors = 0;
    long stale_since[2] = {-1, -1};        // window held for a slot with no CTU or grant

    // collocated loader
    int col_busy = 0;
    int col_slot = 0;
    int col_ready = 0;

    // engines
    struct Engine {
        int state = 0, slot = 0, cu = 0, index = 0, wait = 0, cand = 0, task = 0;
        bool flagged = false;
    } engine[2];
    std::map<int, std::vector<int>> cu_seen;   // dispatches per CU of each CTU
    std::deque<uint64_t> cand_queue;       // {slot, last, ntask}

    // lanes
    struct Lane {
        int busy = 0;
        bool run = false;
        int key = -1, slot = 0, count = 0;
    } lane[LANES];
    std::deque<uint64_t> lres_queue;       // {slot, count}
    std::map<int, long> tasks_total, tasks_taken, tasks_back;
    long busy_clocks = 0, first_task = -1, last_task = -1;
    long task_count = 0, run_count = 0;

    // collector role
    long release_by = -1;                  // a dropped promise's slot must rise by then
    int release_slot = 0;
    int release_state = 0;
    long pop_at = -1;
    long hold_until = -1;
    int pop_slot = 0;
    bool pop_has_slot = false;
    int reports = 0;
    int flushed_reports = 0;
    std::map<int, int> expect_hit;

    Tb(Checker &c, const Config &config) : check(c), cfg(config)
    {
        context.reset(new VerilatedContext);
        top.reset(new Vsbm_scheduler(context.get()));
    }

    // ---- picture parameters ---------------------------------------
    void load_picture(const Picture &p)
    {
        auto &bank = p.bank ? top->pp_bank1 : top->pp_bank0;
        for (int i = 0; i < 10; ++i)
            bank[i] = 0;
        set_bits(bank, 0, 1, p.bank);
        set_bits(bank, 1, 8, p.picnum);
        set_bits(bank, 9, 16, p.poc);
        set_bits(bank, 25, 1, p.p_slice);
        set_bits(bank, 26, 3, 2);
        set_bits(bank, 29, 3, p.p_slice ? 0 : 2);
        set_bits(bank, 32, 1, 1);               // collocated from list 0
        set_bits(bank, 33, 2, 1);               // collocated index 1
        set_bits(bank, 35, 2, 0);               // cached index list 0
        set_bits(bank, 37, 2, 1);               // cached index list 1
        set_bits(bank, 39, 2, 3);               // SbTMVP and affine enabled
        set_bits(bank, 42, 3, 5);               // five candidates
        set_bits(bank, 64, 12, p.width);
        set_bits(bank, 76, 12, p.height);
        for (int k = 0; k < 4; ++k) {
            set_bits(bank, 128 + 16 * k, 16, 100 + k);          // list 0 POCs
            set_bits(bank, 192 + 16 * k, 16, 103 - k);          // list 1 POCs
            set_bits(bank, 256 + 2 * k, 2, k);                  // list 0 slots
            set_bits(bank, 264 + 2 * k, 2, 3 - k);              // list 1 slots
        }
        top->pp_valid |= 1 << p.bank;
    }

    // rows-stored bits expected for a CTU row, as {l1, l0, col}
    int expect_ctx(const Picture &p, int row)
    {
        int need_luma = std::min(p.height, row * 128 + 160);
        int grid_rows = (p.height + 15) / 16;
        int need_motion = std::min(grid_rows, row * 8 + 8);
        bool l0 = ref_poc[0] == 100 && wm_luma[0] >= need_luma;
        bool l1 = p.p_slice || (ref_poc[2] == 102 && wm_luma[2] >= need_luma);
        bool col = ref_poc[1] == 101 && wm_motion[1] >= need_motion;
        return (l1 << 2) | (l0 << 1) | col;
    }

    int ctus_of(const Picture &p) { return ((p.width + 127) / 128) * ((p.height + 127) / 128); }

    void ctu_position(size_t plan, int &x, int &y)
    {
        int before = 0;
        for (size_t i = 0; i < plan; ++i)
            if (cfg.ctus[i].picture == cfg.ctus[plan].picture)
                ++before;
        const Picture &p = cfg.pictures[cfg.ctus[plan].picture];
        int cols = (p.width + 127) / 128;
        x = before % cols;
        y = before / cols;
    }

    // ---- one clock -------------------------------------------------
    void drive_inputs()
    {
        auto &t = *top;
        t.ctu_ev_valid = 0;
        t.flush = 0;
        t.count_restart = 0;
        t.slot_rewrite = 0;
        t.order_pop = 0;
        t.result_sent = 0;
        t.cand_seen_valid = 0;
        t.lres_seen_valid = 0;

        for (int r = 0; r < 4; ++r) {
            set_bits(t.slot_poc, 16 * r, 16, ref_poc[r]);
            set_bits(t.slot_wm_luma, 12 * r, 12, wm_luma[r]);
            set_bits(t.slot_wm_motion, 8 * r, 8, wm_motion[r]);
        }

        // caches: ready a while after the target settles
        uint32_t pf = t.pf_valid ? (0x400 | t.pf_target) : 0;
        if (pf != pf_last) {
            pf_last = pf;
            pf_changed_at = cycle;
            pf_ready_at = cycle + 10 + (rand() % 50);
        }
        bool blocked = cycle >= cfg.block_from && cycle < cfg.block_to;
        if (blocked && t.pf_valid && cycle >= pf_ready_at)
            ++blocked_waits;
        // The caches register the target and answer from a register, so
        // win_ready follows a change of target two clocks late.
        win_seen[1] = win_seen[0];
        win_seen[0] = t.pf_valid && cycle >= pf_ready_at && !blocked;
        win_ok = cfg.cache_lag ? win_seen[1] : win_seen[0];
        // while rows are missing the caches answer with a failure
        bool failing = cycle >= cfg.fail_from && cycle < cfg.fail_to;
        if (t.pf_valid) {
            int s = (t.pf_target >> 9) & 1;
            if (window[s] != (int)(t.pf_target & 0x1ff))
                window_answered[s] = false;
            window[s] = t.pf_target & 0x1ff;
            if (win_ok)
                window_answered[s] = true;
        }
        t.win_ready = (win_ok && !failing) ? 3 : 0;
        t.win_fail = (win_ok && failing) ? 3 : 0;
        if (win_ok && failing)
            ++failed_answers;

        // collocated loader
        t.ctu_col_req_ready = col_busy == 0;
        t.ctu_col_ready = col_ready;

        // engines
        for (int e = 0; e < 2; ++e)
            set_bits(t.cu_req_ready, e, 1, engine[e].state == 0);
        t.task_valid = 0;
        for (int e = 0; e < 2; ++e) {
            Engine &en = engine[e];
            if (en.state == 2) {
                const CtuPlan &plan = cfg.ctus[plan_of[en.index]];
                int ntask = plan.ntask[en.cu][en.cand];
                int ncand = plan.ntask[en.cu].size();
                uint64_t word[4] = {0, 0, 0, 0};
                set_bits(word, 0, 6, en.cu);
                set_bits(word, 6, 3, en.cand);
                set_bits(word, 9, 1, en.slot);
                set_bits(word, 20, 2, 3);
                set_bits(word, 94, 1, en.task == ntask - 1);
                (void)ncand;
                t.task_valid |= 1 << e;
                for (int b = 0; b < TASK_W; ++b)
                    set_bits(t.task_data, e * TASK_W + b, 1, (word[b / 64] >> (b % 64)) & 1);
            }
        }

        // lanes take a task when idle
        t.lane_task_ready = 0;
        for (int k = 0; k < LANES; ++k)
            if (lane[k].busy <= 1)
                t.lane_task_ready |= 1 << k;

        // progress, one record and one lane result per clock
        if (!cand_queue.empty()) {
            uint64_t c = cand_queue.front();
            cand_queue.pop_front();
            t.cand_seen_valid = 1;
            t.cand_seen_slot = c >> 12 & 1;
            t.cand_seen_last = c >> 11 & 1;
            t.cand_seen_ntask = c & 0x7ff;
        }
        if (!lres_queue.empty()) {
            uint64_t r = lres_queue.front();
            lres_queue.pop_front();
            t.lres_seen_valid = 1;
            t.lres_seen_slot = r >> 11 & 1;
            t.lres_seen_count = r & 0x7ff;
        }

        // collector: report the head once it is finished
        if (pop_at == cycle) {
            t.order_pop = 1;
            if (pop_has_slot)
                t.result_sent = 1 << pop_slot;
            pop_at = -1;
            // order_pop and result_sent are registered on entry, and the
            // head and slot_finished leave from registers
            hold_until = cycle + 3;
        }

        if (cycle == cfg.flush_at) {
            if (cfg.restart)
                t.count_restart = 1;
            else
                t.flush = 1;
        }

        // a rewrite of slot 2 hits list 1 of every B-slice CTU in a slot
        if (cycle == cfg.rewrite_at) {
            t.slot_rewrite = 4;
            int users = 0;
            for (int s = 0; s < 2; ++s) {
                // A header three clocks old is in the last stage of the
                // event pipeline, which takes the rewrite as well.
                bool busy = (t.slot_busy >> s) & 1;
                if (busy || header_at[s] == cycle - 3) {
                    const Picture &p = cfg.pictures[cfg.ctus[plan_of[slot_ctu[s]]].picture];
                    expect_hit[slot_ctu[s]] = p.p_slice ? 0 : 4;
                    users += (busy && !p.p_slice) ? 1 : 0;
                }
            }
            check.expect((int)get_bits(t.ref_users, 6, 3) == users, "rewrite: %d users of slot 2, expected %d",
                         (int)get_bits(t.ref_users, 6, 3), users);
            check.expect(users > 0, "rewrite: no CTU in use at the rewrite");
        }

        host_drive();
    }

    void host_drive()
    {
        auto &t = *top;
        // picture starts: a bank is loaded once it is no longer busy
        if (loaded < (int)cfg.pictures.size()) {
            const Picture &p = cfg.pictures[loaded];
            bool ahead_ok = loaded < 2 || next_ctu_started_picture(loaded - 2);
            bool session_ok = !(cfg.flush_at >= 0 && !flushed_session && loaded == (int)cfg.pictures.size() - 1) &&
                              !(flushed_session && cycle < cfg.flush_at + cfg.load_after_flush);
            if (!((t.pp_busy >> p.bank) & 1) && ahead_ok && session_ok) {
                load_picture(p);
                ++loaded;
                if (flushed_session && reload_at < 0)
                    reload_at = cycle;
            }
        }

        // training drops the open CTU message, then restarts the counts
        if (cfg.restart && cycle == cfg.flush_at - 10 && host_state == 2) {
            int x, y;
            ctu_position(next_ctu, x, y);
            const Picture &p = cfg.pictures[cfg.ctus[next_ctu].picture];
            t.ctu_ev_valid = 1;
            t.ctu_ev_kind = 2;
            t.ctu_ev_slot = host_slot;
            t.ctu_ev_hdr = uint64_t(p.picnum) | uint64_t(x) << 8 | uint64_t(y) << 12 |
                           uint64_t(cfg.ctus[next_ctu].ntask.size()) << 16 | uint64_t(p.bank) << 52 |
                           uint64_t(1) << 53 | uint64_t(host_index) << 56;
            expect_status[uid(host_index)] = 1;
            finish_ctu();
            return;
        }

        // no event in the clocks just before a flush
        if (cfg.flush_at >= 0 && cycle >= cfg.flush_at - 10 && cycle <= cfg.flush_at)
            return;
        if (next_ctu >= cfg.ctus.size())
            return;
        if (!flushed_session && cfg.flush_at >= 0 && next_ctu >= cfg.ctus.size() - cfg.after_flush)
            return;
        const CtuPlan &plan = cfg.ctus[next_ctu];
        int x, y;
        ctu_position(next_ctu, x, y);
        const Picture &pic = cfg.pictures[plan.picture];

        uint64_t hdr = uint64_t(pic.picnum) | uint64_t(x) << 8 | uint64_t(y) << 12 |
                       uint64_t(plan.ntask.size()) << 16 | uint64_t(pic.bank) << 52 |
                       uint64_t(host_index) << 56;

        switch (host_state) {
        case 0:
            if (host_index < grants && plan.picture < loaded) {
                host_state = 1;
                host_time = cycle + 5 + rand() % cfg.header_wait;
            }
            break;
        case 1:
            if (cycle < host_time)
                break;
            plan_of[uid(host_index)] = next_ctu;
            if (plan.kind == BARE_DROP) {
                t.ctu_ev_valid = 1;
                t.ctu_ev_kind = 2;
                t.ctu_ev_slot = 0;
                t.ctu_ev_hdr = hdr | uint64_t(1) << 53;
                expect_order.push_back(uid(host_index));
                expect_status[uid(host_index)] = 1;
                // the caches hold a window for the promised slot until
                // slot_free of that slot rises
                if (grants == host_index + 1 && promised.count(host_index)) {
                    release_slot = promised[host_index];
                    release_by = cycle + 8;
                    release_state = 0;
                }
                finish_ctu();
                break;
            }
            if (!check.expect(t.slot_free != 0, "CTU %d: no slot free at its header", host_index))
                break;
            host_slot = (t.slot_free & 1) ? 0 : 1;
            check.expect(promised.count(host_index) && promised[host_index] == host_slot,
                         "CTU %d: header lands in slot %d, promised %d", host_index, host_slot,
                         promised.count(host_index) ? promised[host_index] : -1);
            t.ctu_ev_valid = 1;
            t.ctu_ev_kind = 0;
            t.ctu_ev_slot = host_slot;
            t.ctu_ev_hdr = hdr | uint64_t(plan.kind == BAD_HEADER ? plan.header_status : 0) << 53;
            slot_ctu[host_slot] = uid(host_index);
            header_at[host_slot] = cycle;
            expect_order.push_back(uid(host_index));
            expect_status[uid(host_index)] = plan.kind == BAD_HEADER ? plan.header_status :
                                             plan.kind == LATE_DROP ? 1 : plan.kind == BAD_AT_END ? 5 : 0;
            cu_seen[uid(host_index)].assign(plan.ntask.size(), 0);
            {
                long total = 0;
                for (auto &cu : plan.ntask)
                    for (int n : cu)
                        total += n;
                tasks_total[uid(host_index)] = total;
            }
            host_state = 2;
            host_time = cycle + cfg.load_clocks;
            break;
        case 2:
            if (cycle < host_time)
                break;
            t.ctu_ev_valid = 1;
            t.ctu_ev_kind = plan.kind == LATE_DROP ? 2 : 1;
            t.ctu_ev_slot = host_slot;
            t.ctu_ev_hdr = hdr | uint64_t(plan.kind == LATE_DROP ? 1 : plan.kind == BAD_HEADER ? plan.header_status :
                                          plan.kind == BAD_AT_END ? 5 : 0) << 53;
            finish_ctu();
            break;
        }
    }

    bool next_ctu_started_picture(int picture)
    {
        for (size_t i = 0; i < cfg.ctus.size(); ++i)
            if (cfg.ctus[i].picture == picture && i >= next_ctu)
                return false;
        return true;
    }

    void finish_ctu()
    {
        ++next_ctu;
        ++host_index;
        host_state = 0;
    }

    void observe_edge()
    {
        auto &t = *top;
        // a rising slot_free releases the slot's window
        for (int s = 0; s < 2; ++s)
            if (((t.slot_free & ~slot_free_last) >> s) & 1)
                window[s] = -1;
        slot_free_last = t.slot_free;

        // A window held for a slot without a CTU or an outstanding grant
        // must be released once the other slot is named, or it would pin
        // strips that the named fill needs.
        for (int s = 0; s < 2; ++s) {
            bool live = ((t.slot_busy >> s) & 1) != 0;
            for (auto &p : promised)
                live |= p.first >= host_index && p.second == s;
            bool other_named = t.pf_valid && ((t.pf_target >> 9) & 1) != s;
            if (window[s] < 0 || live || !other_named)
                stale_since[s] = -1;
            else if (stale_since[s] < 0)
                stale_since[s] = cycle;
            else if (cycle - stale_since[s] == 8)
                check.expect(false, "window %03x of free slot %d still held 8 clocks after slot %d was named",
                             window[s], s, 1 - s);
        }

        if (release_by >= 0) {
            bool high = (t.slot_free >> release_slot) & 1;
            if (release_state == 0 && !high)
                release_state = 1;
            else if (release_state == 1 && high)
                release_by = -1;
            if (release_by >= 0 && cycle > release_by) {
                check.expect(false, "slot_free of slot %d did not rise after its promise was dropped", release_slot);
                release_by = -1;
            }
        }
        if (getenv("TB_TRACE") && (t.ctu_grant != grants % 256 || t.ctu_ev_valid || t.order_pop))
            printf("%ld grant %d pf %d:%03x ev %d/%d slot %d free %d used %d order %d pop %d\n", cycle, t.ctu_grant,
                   t.pf_valid, t.pf_target, t.ctu_ev_valid, t.ctu_ev_kind, t.ctu_ev_slot, t.slot_free, t.slot_busy,
                   t.order_valid, t.order_pop);
        if (getenv("TB_TRACE") && cycle % 100 == 0)
            printf("%ld state cu_req %d task_v %d lane_v %02x fin %d col_req %d col_rdy %d eng %d/%d cq %zu lq %zu\n",
                   cycle, t.cu_req_valid, t.task_valid, t.lane_task_valid, t.slot_finished, t.ctu_col_req_valid,
                   t.ctu_col_ready, engine[0].state, engine[1].state, cand_queue.size(), lres_queue.size());

        // grants: the target must be the next CTU in raster order
        int grant_now = t.ctu_grant;
        if (grant_now != grants % 256) {
            check.expect(win_ok, "grant %d while the caches were not ready", grants);
            // The caches see the target one clock late and answer from a
            // register, so the slot promised must have been named longer.
            check.expect(cycle - pf_changed_at >= 4, "grant %d only %ld clocks after the target changed", grants,
                         cycle - pf_changed_at);
            // Grants after a flush name the picture of the last header
            // until the next picture start has reached the scheduler.
            bool guess = cfg.load_after_flush > 0 && flushed_session && (reload_at < 0 || cycle < reload_at + 8);
            if (guess)
                ++guess_grants;
            if (grant_pos < cfg.ctus.size()) {
                int x, y;
                ctu_position(grant_pos, x, y);
                const Picture &p = cfg.pictures[cfg.ctus[grant_pos].picture];
                int tx = (pf_last >> 1) & 15, ty = (pf_last >> 5) & 15, tb = pf_last & 1;
                check.expect(guess || (tx == x && ty == y && tb == p.bank),
                             "grant %d for CTU (%d,%d) bank %d, expected (%d,%d) bank %d",
                             grants, tx, ty, tb, x, y, p.bank);
                promised[grants] = (pf_last >> 9) & 1;
            }
            ++grants;
            ++grant_pos;
        }
    }

    void model_edge()
    {
        auto &t = *top;

        // collocated loader
        if (col_busy > 0 && --col_busy == 0)
            col_ready |= 1 << col_slot;
        if (t.ctu_col_req_valid && t.ctu_col_req_ready) {
            col_slot = t.ctu_col_req_slot;
            col_ready &= ~(1 << col_slot);
            col_busy = 30;
            int index = slot_ctu[col_slot];
            if (plan_of.count(index)) {
                int x, y;
                ctu_position(plan_of[index], x, y);
                check.expect(t.ctu_col_req_x == x && t.ctu_col_req_y == y,
                             "collocated request for CTU %d at (%d,%d)", index, t.ctu_col_req_x, t.ctu_col_req_y);
            }
        }

        // engines
        for (int e = 0; e < 2; ++e) {
            Engine &en = engine[e];
            if (en.state == 0 && ((t.cu_req_valid >> e) & 1)) {
                uint32_t req = (t.cu_req >> (16 * e)) & 0xffff;
                int ctx = (t.cu_ctx >> (4 * e)) & 7;
                bool error = (t.cu_ctx >> (4 * e + 3)) & 1;
                en.slot = req & 1;
                en.cu = (req >> 1) & 63;
                en.index = slot_ctu[en.slot];
                const CtuPlan &plan = cfg.ctus[plan_of[en.index]];
                int x, y;
                ctu_position(plan_of[en.index], x, y);
                const Picture &p = cfg.pictures[plan.picture];
                check.expect(plan.kind == GOOD || (plan.kind == BAD_HEADER && plan.header_status == 3),
                             "CU dispatched for CTU %d of status %d", en.index, expect_status[en.index]);
                check.expect(cfg.restart || en.index / 1000 == session, "CU %d dispatched for CTU %d after the flush", en.cu,
                             en.index % 1000);
                check.expect(en.cu < (int)plan.ntask.size() && ++cu_seen[en.index][en.cu] == 1,
                             "CTU %d: CU %d dispatched again or out of range", en.index, en.cu);
                check.expect(((req >> 7) & 1) == (uint32_t)p.bank && ((req >> 8) & 15) == (uint32_t)x &&
                             ((req >> 12) & 15) == (uint32_t)y, "CTU %d: CU request fields %04x", en.index, req);
                check.expect(ctx == expect_ctx(p, y), "CTU %d: cu_ctx %d, expected %d", en.index, ctx, expect_ctx(p, y));
                check.expect(error == (plan.kind == BAD_HEADER), "CTU %d: cu_ctx error bit %d", en.index, error);
                // Like the engine, send no task when a list or the grid
                // is not stored or the CTU has status 3.
                en.flagged = error || ctx != 7;
                en.state = 1;
                en.wait = cfg.derive_clocks;
                en.cand = 0;
            } else if (en.state == 1 && --en.wait == 0) {
                start_candidate(en);
            } else if (en.state == 2 && ((t.task_ready >> e) & 1)) {
                const CtuPlan &plan = cfg.ctus[plan_of[en.index]];
                if (++en.task == plan.ntask[en.cu][en.cand]) {
                    ++en.cand;
                    start_candidate(en);
                }
            }
        }

        // lanes
        for (int k = 0; k < LANES; ++k) {
            Lane &ln = lane[k];
            bool take = ((t.lane_task_valid >> k) & 1) && ln.busy <= 1;
            if (ln.busy > 0) {
                ++busy_clocks;
                if (--ln.busy == 0)
                    ln.count += 1;
            }
            if (take) {
                uint64_t slot = get_bits(t.lane_task, k * TASK_W + 9, 1);
                uint64_t key = get_bits(t.lane_task, k * TASK_W, 9) | slot << 9;
                int index = slot_ctu[slot];
                ++tasks_taken[index];
                // the lane reads the window held for the slot
                if (plan_of.count(index)) {
                    int x, y;
                    ctu_position(plan_of[index], x, y);
                    int bank = cfg.pictures[cfg.ctus[plan_of[index]].picture].bank;
                    int want = y << 5 | x << 1 | bank;
                    if (window[slot] != want || !window_answered[slot]) {
                        if (window_errors++ < 4)
                            check.expect(false, "CTU %d: task on window %03x of slot %d, CTU is %03x%s", index % 1000,
                                         window[slot] & 0x1ff, (int)slot, want,
                                         window_answered[slot] ? "" : " (not answered)");
                    }
                }
                ++task_count;
                if (first_task < 0)
                    first_task = cycle;
                if (ln.run && (int)key != ln.key)
                    end_run(ln);
                ln.run = true;
                ln.key = key;
                ln.slot = slot;
                ln.busy = 8;
            } else if (ln.busy == 0 && ln.run) {
                end_run(ln);
            }
        }
    }

    void start_candidate(Engine &en)
    {
        const CtuPlan &plan = cfg.ctus[plan_of[en.index]];
        const auto &cands = plan.ntask[en.cu];
        while (en.cand < (int)cands.size()) {
            bool last = en.cand == (int)cands.size() - 1;
            const int ntask = en.flagged ? 0 : cands[en.cand];
            cand_queue.push_back(uint64_t(en.slot) << 12 | uint64_t(last) << 11 | ntask);
            if (ntask > 0) {
                en.state = 2;
                en.task = 0;
                return;
            }
            ++en.cand;
        }
        en.state = 0;
    }

    void end_run(Lane &ln)
    {
        lres_queue.push_back(uint64_t(ln.slot) << 11 | ln.count);
        tasks_back[slot_ctu[ln.slot]] += ln.count;
        last_task = cycle;
        ++run_count;
        ln.run = false;
        ln.count = 0;
    }

    void collector_edge()
    {
        auto &t = *top;
        if (pop_at >= 0 || cycle <= hold_until || !t.order_valid)
            return;
        bool has_slot = t.order_has_slot;
        int slot = t.order_slot;
        if (has_slot && !((t.slot_finished >> slot) & 1))
            return;

        uint64_t hdr = has_slot ? get_bits(t.slot_hdr, 64 * slot, 64) : t.order_hdr;
        int index = field(hdr, 56, 8);
        int status = field(hdr, 53, 3);
        bool flushed = t.order_flushed || status == 4;
        if (!check.expect(!expect_order.empty(), "report of CTU %d not expected", index))
            return;
        int want = expect_order.front();
        expect_order.pop_front();
        check.expect(index == want % 1000, "report of CTU %d, expected CTU %d", index, want % 1000);
        index = want;
        int hit = (t.slot_hit >> (3 * slot)) & 7;
        if (has_slot)
            check.expect(hit == (expect_hit.count(index) ? expect_hit[index] : 0),
                         "CTU %d: rewrite hits %d, expected %d", index % 1000, hit,
                         expect_hit.count(index) ? expect_hit[index] : 0);
        if (flushed) {
            ++flushed_reports;
            check.expect(!has_slot || status == 4, "CTU %d: flushed with status %d", index % 1000, status);
            check.expect(cfg.flush_at >= 0 && cycle > cfg.flush_at, "CTU %d reported as flushed", index);
        } else {
            int want_status = expect_status[index];
            check.expect(status == want_status || (!has_slot && want_status == 1),
                         "CTU %d: status %d, expected %d", index, status, want_status);
            check.expect(has_slot == (cfg.ctus[plan_of[index]].kind != BARE_DROP),
                         "CTU %d: slot flag %d", index, has_slot);
            if (want_status == 0 || want_status == 3) {
                for (size_t c = 0; c < cu_seen[index].size(); ++c)
                    check.expect(cu_seen[index][c] == 1, "CTU %d: CU %zu dispatched %d times", index, c,
                                 cu_seen[index][c]);
            }
            // only tasks that can change a result reach the lanes
            int ctx = (t.slot_ctx >> (3 * slot)) & 7;
            bool costed = want_status == 0 && ctx == 7 && !expect_hit.count(index);
            bool skipped = want_status != 0 || ctx != 7;
            if (costed)
                check.expect(tasks_back[index] == tasks_total[index] && tasks_taken[index] == tasks_total[index],
                             "CTU %d finished with %ld of %ld tasks back", index, tasks_back[index], tasks_total[index]);
            if (skipped)
                check.expect(tasks_taken[index] == 0, "CTU %d: %ld tasks reached the lanes, ctx %d status %d",
                             index % 1000, tasks_taken[index], ctx, want_status);
        }
        ++reports;
        pop_has_slot = has_slot;
        pop_slot = slot;
        pop_at = cycle + 20;
    }

    void flush_edge()
    {
        if (cycle != cfg.flush_at)
            return;
        // the host restarts its counts, the scheduler its grant
        flushed_session = true;
        ++session;
        grants = 0;
        host_index = 0;
        host_state = 0;
        promised.clear();
        next_ctu = cfg.ctus.size() - cfg.after_flush;
        grant_pos = next_ctu;
        pf_last = 0xffffffff;
    }

    int run()
    {
        auto &t = *top;
        // the engines offer tasks while reset is held
        t.rst = 1;
        t.clk = 0;
        t.pp_valid = 0;
        t.task_valid = 3;
        t.eval();
        for (int i = 0; i < 4; ++i) {
            t.clk = 1; t.eval();
            t.clk = 0; t.eval();
            check.expect(!t.task_ready && !t.cu_req_valid && !t.lane_task_valid && !t.ctu_col_req_valid,
                         "%s: a port is active in reset", cfg.name);
        }
        t.rst = 0;

        long idle = 0;
        for (cycle = 0; cycle < cfg.max_cycles; ++cycle) {
            drive_inputs();
            t.eval();
            model_edge();
            collector_edge();
            t.clk = 1;
            t.eval();
            flush_edge();
            observe_edge();
            t.clk = 0;
            t.eval();

            bool done = next_ctu >= cfg.ctus.size() && expect_order.empty() && pop_at < 0 &&
                        cycle > cfg.flush_at;
            if (done && ++idle > 50)
                break;
        }
        check.expect(cycle < cfg.max_cycles, "%s: time-out with %zu reports outstanding",
                     cfg.name, expect_order.size());

        double busy = (last_task > first_task) ? double(busy_clocks) / (LANES * double(last_task - first_task)) : 0;
        printf("%s: %d reports, %ld tasks in %ld runs, lanes busy %.1f %% over %ld clocks\n", cfg.name, reports,
               task_count, run_count, 100.0 * busy, last_task - first_task);
        if (cfg.min_busy > 0)
            check.expect(busy >= cfg.min_busy, "%s: lanes busy %.3f, need %.3f", cfg.name, busy, cfg.min_busy);
        return 0;
    }
};

// ---- directed checks ----------------------------------------------
// A bare scheduler driven clock by clock, for checks that need exact
// event timing or a chosen lane state. Unset inputs stay 0.
struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsbm_scheduler> top;

    Bench()
    {
        context.reset(new VerilatedContext);
        top.reset(new Vsbm_scheduler(context.get()));
        top->rst = 1;
        for (int i = 0; i < 4; ++i)
            clock();
        top->rst = 0;
        for (int i = 0; i < 10; ++i)
            clock();
    }

    void clock()
    {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        top->ctu_ev_valid = 0;
        top->flush = 0;
        top->order_pop = 0;
        top->lane_task_ready = 0;
    }

    void event(int kind, int slot, uint64_t hdr)
    {
        top->ctu_ev_valid = 1;
        top->ctu_ev_kind = kind;
        top->ctu_ev_slot = slot;
        top->ctu_ev_hdr = hdr;
    }
};

static uint64_t header_word(int index, int ncu, int status)
{
    return uint64_t(9) | uint64_t(index & 15) << 8 | uint64_t(3) << 12 | uint64_t(ncu) << 16 |
           uint64_t(status) << 53 | uint64_t(index) << 56;
}

// An event offered `ahead` clocks before the flush pulse is in the
// event stages at the flush for ahead 0 to 3, and queued before it for 4.
static void events_at_flush(Checker &check)
{
    const char *kinds[3] = {"header", "complete", "drop"};
    for (int kind = 0; kind < 3; ++kind)
        for (int ahead = 0; ahead <= 4; ++ahead) {
            Bench b;
            auto &t = *b.top;
            int index = 0x40 + 8 * kind + ahead;
            uint64_t hdr = header_word(index, kind == 2 ? 0 : 3, kind == 2 ? 1 : 0);
            for (int c = 0; c <= ahead; ++c) {
                if (c == 0)
                    b.event(kind, 0, hdr);
                t.flush = c == ahead;
                b.clock();
            }

            // the entry, if any, within 8 clocks
            int entries = 0;
            for (int c = 0; c < 8 && !t.order_valid; ++c)
                b.clock();
            bool queued = kind == 0 || (kind == 2 && ahead == 4);
            if (t.order_valid) {
                ++entries;
                bool slot_entry = kind == 0 && ahead == 4;

                // An entry queued before the flush shows its mark a clock
                // after order_valid. A lost header must show it at once.
                if (ahead == 4) {
                    b.clock();
                    b.clock();
                }
                check.expect(t.order_flushed, "%s %d clocks before the flush: entry not flushed", kinds[kind], ahead);
                check.expect(t.order_has_slot == slot_entry, "%s %d clocks before the flush: has_slot %d",
                             kinds[kind], ahead, t.order_has_slot);
                check.expect(t.order_hdr == hdr, "%s %d clocks before the flush: entry for CTU %d, expected %d",
                             kinds[kind], ahead, int(t.order_hdr >> 56), index);
                if (!slot_entry)
                    check.expect(t.slot_busy == 0, "%s %d clocks before the flush: slot held", kinds[kind], ahead);
                t.order_pop = 1;
                b.clock();
                for (int c = 0; c < 8; ++c) {
                    entries += t.order_valid && c == 7;
                    b.clock();
                }
            }
            check.expect(entries == (queued ? 1 : 0), "%s %d clocks before the flush: %d order entries",
                         kinds[kind], ahead, entries);
        }

    // two headers in the stages queue two entries, in order
    Bench b;
    auto &t = *b.top;
    b.event(0, 0, header_word(0x61, 2, 0));
    b.clock();
    b.clock();
    b.event(0, 1, header_word(0x62, 2, 0));
    t.flush = 1;
    b.clock();
    for (int want = 0x61; want <= 0x62; ++want) {
        for (int c = 0; c < 8 && !t.order_valid; ++c)
            b.clock();
        check.expect(t.order_valid && t.order_flushed && !t.order_has_slot && int(t.order_hdr >> 56) == want,
                     "two lost headers: entry %d valid %d flushed %d has_slot %d", int(t.order_hdr >> 56),
                     t.order_valid, t.order_flushed, t.order_has_slot);
        t.order_pop = 1;
        b.clock();
        for (int c = 0; c < 4; ++c)
            b.clock();
    }
    check.expect(!t.order_valid && t.slot_busy == 0, "two lost headers: queue or slots left in use");
    printf("events at a flush: 15 single events and one pair of headers\n");
}

// With every lane full and both engines holding tasks, one lane is
// freed at a time. The engine with the older CTU's task must take it,
// whichever engine that is, and two free lanes go one to each engine.
static void older_ctu_first(Checker &check)
{
    for (int older = 0; older < 2; ++older) {
        Bench b;
        auto &t = *b.top;

        // the CTU in slot 1 is the older one
        b.event(0, 1, header_word(1, 4, 0));
        b.clock();
        for (int c = 0; c < 4; ++c)
            b.clock();
        b.event(0, 0, header_word(2, 4, 0));
        b.clock();
        for (int c = 0; c < 8; ++c)
            b.clock();
        check.expect(t.slot_busy == 3, "older CTU first: slots in use %d", t.slot_busy);

        // engine e sends tasks of slot 1 when it serves the older CTU
        for (int e = 0; e < 2; ++e) {
            uint64_t word[2] = {0, 0};
            set_bits(word, 0, 6, e);
            set_bits(word, 9, 1, e == older);
            set_bits(word, 20, 2, 3);
            for (int bit = 0; bit < 64; ++bit)
                set_bits(t.task_data, e * TASK_W + bit, 1, (word[0] >> bit) & 1);
        }
        t.task_valid = 3;
        for (int c = 0; c < 40; ++c)
            b.clock();
        check.expect(t.lane_task_valid == (1 << LANES) - 1 && t.task_ready == 0,
                     "older CTU first: lanes %02x, task_ready %d", t.lane_task_valid, t.task_ready);

        for (int round = 0; round < 8; ++round) {
            int lane = (3 * round + 1) % LANES;
            t.lane_task_ready = 1 << lane;
            b.clock();
            for (int c = 0; c < 6; ++c)
                b.clock();
            check.expect((t.lane_task_valid >> lane) & 1, "older CTU first: lane %d not refilled", lane);
            int slot = get_bits(t.lane_task, lane * TASK_W + 9, 1);
            int engine = get_bits(t.lane_task, lane * TASK_W, 6);
            check.expect(slot == 1 && engine == older,
                         "older CTU first, engine %d: the single free lane %d took engine %d's task of slot %d",
                         older, lane, engine, slot);
        }

        // two free lanes
        t.lane_task_ready = (1 << 2) | (1 << 5);
        b.clock();
        for (int c = 0; c < 6; ++c)
            b.clock();
        int slots = get_bits(t.lane_task, 2 * TASK_W + 9, 1) + get_bits(t.lane_task, 5 * TASK_W + 9, 1);
        check.expect(((t.lane_task_valid >> 2) & 1) && ((t.lane_task_valid >> 5) & 1) && slots == 1,
                     "older CTU first, engine %d: two free lanes took %d tasks of the older CTU", older, slots);
    }
    printf("older CTU first: 8 single free lanes and one pair, with either engine serving it\n");
}

// ---- scenarios ----------------------------------------------------
static std::vector<std::vector<int>> random_cus(int ncu, int max_task)
{
    std::vector<std::vector<int>> cus(ncu);
    for (auto &cu : cus) {
        int ncand = 1 + rand() % 5;
        for (int c = 0; c < ncand; ++c)
            cu.push_back((rand() % 6 == 0) ? 0 : 1 + rand() % max_task);
    }
    return cus;
}

static void add_picture(Config &cfg, Picture p, std::vector<Kind> kinds = {})
{
    int index = cfg.pictures.size();
    cfg.pictures.push_back(p);
    int n = ((p.width + 127) / 128) * ((p.height + 127) / 128);
    for (int i = 0; i < n; ++i) {
        CtuPlan c;
        c.picture = index;
        c.kind = i < (int)kinds.size() ? kinds[i] : GOOD;
        if (c.kind == BAD_HEADER)
            c.header_status = (i % 2) ? 3 : 2;
        c.ntask = random_cus(1 + rand() % 8, 24);
        cfg.ctus.push_back(c);
    }
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Checker check("tb_scheduler");
    srand(11);

    {   // two pictures in alternate banks, rows partly stored
        Config cfg;
        cfg.name = "stream";
        add_picture(cfg, {0, 1, 200, 384, 256, false});
        add_picture(cfg, {1, 2, 201, 384, 200, true});
        add_picture(cfg, {0, 3, 202, 256, 128, false});
        Tb tb(check, cfg);
        tb.wm_luma[2] = 180;          // list 1 rows of the second CTU row missing
        tb.wm_motion[1] = 10;         // collocated grid rows missing below row 0
        cfg.rewrite_at = 2000;
        tb.run();
    }
    {   // a slow host: slots free up while a promise is outstanding
        Config cfg;
        cfg.name = "slow host";
        add_picture(cfg, {1, 12, 250, 640, 256, false});
        for (auto &c : cfg.ctus)
            c.ntask = random_cus(2, 8);
        cfg.header_wait = 3000;
        Tb tb(check, cfg);
        tb.run();
    }
    {   // caches hold the grant back
        Config cfg;
        cfg.name = "gating";
        add_picture(cfg, {0, 7, 300, 512, 128, false});
        cfg.block_from = 400;
        cfg.block_to = 3000;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.blocked_waits > 0, "gating: no grant was waiting on the caches");
        check.expect(tb.reports == 4, "gating: %d reports", tb.reports);
    }
    {   // Windows granted while their rows were missing are named again
        // at the header. The pointer's own target returns when that
        // answer is in, and its grant must wait for a fresh answer.
        Config cfg;
        cfg.name = "refetch";
        add_picture(cfg, {0, 8, 320, 768, 256, false});
        for (auto &c : cfg.ctus)
            c.ntask = random_cus(2, 8);
        cfg.header_wait = 8;
        cfg.fail_from = 0;
        cfg.fail_to = 1500;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.failed_answers > 0, "refetch: the caches never answered with a failure");
    }
    {   // statuses from the parser, dropped CTUs with and without a slot
        Config cfg;
        cfg.name = "errors";
        add_picture(cfg, {1, 9, 400, 768, 256, false},
                    {GOOD, BAD_HEADER, BARE_DROP, GOOD, LATE_DROP, BAD_HEADER, BARE_DROP, BARE_DROP, GOOD,
                     BAD_AT_END});
        Tb tb(check, cfg);
        tb.run();
    }
    {   // flush while two CTUs are queued, then a new session
        Config cfg;
        cfg.name = "flush";
        add_picture(cfg, {0, 20, 500, 512, 256, false});
        add_picture(cfg, {0, 20, 500, 512, 256, false});
        for (auto &c : cfg.ctus)
            c.ntask = random_cus(8, 64);
        cfg.flush_at = 4000;
        cfg.after_flush = 8;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.flushed_reports >= 2, "flush: %d CTUs reported as flushed", tb.flushed_reports);
    }
    {   // a restart at training without a flush: the open CTU is dropped,
        // the queued ones finish, and the picture is sent again
        Config cfg;
        cfg.name = "restart";
        add_picture(cfg, {1, 40, 700, 512, 256, false});
        add_picture(cfg, {1, 40, 700, 512, 256, false});
        for (auto &c : cfg.ctus)
            c.ntask = random_cus(8, 64);
        cfg.flush_at = 4000;
        cfg.restart = true;
        cfg.after_flush = 8;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.flushed_reports == 0, "restart: %d CTUs reported as flushed", tb.flushed_reports);
    }
    {   // Training before the first header since reset, with the picture
        // in bank 1 and its PICTURE_START sent again unchanged. The grant
        // must restart in bank 1 although last_bank still names bank 0.
        Config cfg;
        cfg.name = "restart before a header";
        add_picture(cfg, {1, 60, 900, 256, 128, false});
        add_picture(cfg, {1, 60, 900, 256, 128, false});
        cfg.ctus.erase(cfg.ctus.begin(), cfg.ctus.begin() + 2);
        cfg.flush_at = 3000;
        cfg.restart = true;
        cfg.after_flush = 2;
        cfg.max_cycles = 40000;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.reports == 2, "restart before a header: %d reports", tb.reports);
    }
    // A flush after the last CTU of a picture. Grants follow the guess
    // before the next picture starts in the other bank, and every task
    // must still read its own CTU's window. A picture start two clocks
    // after the flush comes before the guessed window is resident, so
    // the pointer must move to the picture just loaded and the first
    // grant name its CTU (0, 0) with no refetch.
    for (long hold : {1500L, 2L}) {
        Config cfg;
        cfg.name = hold > 2 ? "flush between pictures" : "flush between pictures, quick picture start";
        add_picture(cfg, {0, 50, 800, 512, 128, false});
        add_picture(cfg, {1, 51, 801, 512, 256, false});
        for (auto &c : cfg.ctus)
            c.ntask = random_cus(2, 8);
        cfg.flush_at = 6000;
        cfg.after_flush = 8;
        cfg.load_after_flush = hold;
        Tb tb(check, cfg);
        tb.run();
        if (hold > 2)
            check.expect(tb.guess_grants > 0, "%s: no grant before the picture start", cfg.name);
        check.expect(tb.reports == 12 && tb.flushed_reports == 0, "%s: %d reports, %d flushed", cfg.name,
                     tb.reports, tb.flushed_reports);
    }
    {   // Training before the first header, then a picture of one CTU
        // whose header is lost, then the next picture in the other bank.
        // The grant spent on the dropped message must not make the
        // pointer pass the next picture's only CTU.
        Config cfg;
        cfg.name = "restart, first header lost";
        add_picture(cfg, {0, 70, 910, 128, 128, false}, {BARE_DROP});
        add_picture(cfg, {1, 71, 911, 128, 128, false});
        cfg.flush_at = 40;
        cfg.restart = true;
        cfg.after_flush = 2;
        cfg.max_cycles = 40000;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.reports == 2, "restart, first header lost: %d reports", tb.reports);
    }
    {   // Training before the first header, then both banks loaded before
        // the first CTU. The grants must follow the first picture to its
        // end before they move to the second.
        Config cfg;
        cfg.name = "restart, both banks loaded";
        add_picture(cfg, {0, 72, 912, 128, 128, false});
        add_picture(cfg, {1, 73, 913, 128, 128, false});
        cfg.flush_at = 40;
        cfg.restart = true;
        cfg.after_flush = 2;
        cfg.max_cycles = 40000;
        Tb tb(check, cfg);
        tb.run();
        check.expect(tb.reports == 2, "restart, both banks loaded: %d reports", tb.reports);
    }
    {   // worst-case load: 64 CUs, five bi candidates of 64 tasks
        Config cfg;
        cfg.name = "busy";
        add_picture(cfg, {0, 30, 600, 384, 128, false});
        for (auto &c : cfg.ctus)
            c.ntask.assign(64, std::vector<int>(5, 64));
        cfg.derive_clocks = 200;
        cfg.min_busy = 0.97;
        Tb tb(check, cfg);
        tb.run();
    }

    events_at_flush(check);
    older_ctu_first(check);
    return check.finish();
}
