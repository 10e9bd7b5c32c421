// ===================================================================
// tb_collector.cpp : accumulation, flags and RESULT layout
// ===================================================================
#include "Vsbm_collector.h"
#include "verilated.h"
#include "tb_common.h"

#include <algorithm>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

static const int LANES = 7;
static const int CAND_W = 35;
static const int LRES_W = 45;

struct Cand {
    int type, dir, flags, ntask;
    long sad = 0;
    bool outside = false;
};

struct Ctu {
    int index, slot, picnum, x, y, status;
    bool has_slot = true, flushed = false, nocand = false;
    int ctx, hit;
    std::vector<std::vector<Cand>> cus;

    // parser messages offered as the CTU comes up for the order queue
    bool reply_after = false;
    bool flush_after = false;
    int flush_lead = 0;                    // clocks from the FLUSH to the order entry
    bool offered = false, counted = false;
};

typedef std::vector<std::pair<int, uint64_t>> Message;   // (kind, data)

struct Tb {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsbm_collector> top;
    Checker &check;
    const char *name;
    long cycle = 0;
    bool steady = false;                   // parser messages offered without gaps

    std::vector<Ctu> ctus;
    std::deque<Message> expect_results;
    std::deque<Message> expect_parser;
    Message current;
    bool in_message = false;
    int results_out = 0;
    std::deque<int> flush_after;           // RESULTs that must precede each FLUSH

    // dropped counts
    int flushes = 0;
    int flushed_pending = 0;               // flushed CTUs queued since the last FLUSH
    int last_flushed = 0;                  // order position of the last flushed CTU
    int flushed_seen = 0;                  // status 4 RESULTs out since the last FLUSH
    int flush_checks = 0;
    long release_at = -1;

    // sources
    std::deque<std::pair<uint64_t, int>> cand_queue[2];  // records per engine, with an id
    std::vector<bool> accepted;                          // per record id
    struct Pending { long due; uint64_t word; int id; };
    std::vector<Pending> pending;                        // results not yet released
    std::deque<uint64_t> lane_queue[LANES];
    std::deque<std::pair<int, uint64_t>> parser_queue;

    // scheduler role
    size_t order_head = 0;
    size_t released = 0;                                 // CTUs fed so far
    long records[2] = {0, 0}, records_seen[2] = {0, 0};
    long tasks[2] = {0, 0}, tasks_seen[2] = {0, 0};
    bool slot_fed[2] = {false, false};
    bool slot_busy[2] = {false, false};

    Tb(Checker &c, const char *n) : check(c), name(n)
    {
        context.reset(new VerilatedContext);
        top.reset(new Vsbm_collector(context.get()));
    }

    // ---- expected message ------------------------------------------
    static uint32_t cand_word(const Ctu &ctu, const Cand &c)
    {
        bool wrong = c.flags & 1;
        bool missing = (c.flags & 4) || !(ctu.ctx & 1) || (ctu.hit & 1) ||
                       ((c.dir & 1) && (!(ctu.ctx & 2) || (ctu.hit & 2))) ||
                       ((c.dir & 2) && (!(ctu.ctx & 4) || (ctu.hit & 4)));
        bool error = (c.flags & 8) || ctu.status != 0;
        bool outside = (c.outside || (c.flags & 2)) && !wrong && !missing && !error;
        bool flagged = wrong || outside || missing || error;
        return uint32_t(c.dir) << 30 | uint32_t(c.type) << 27 | uint32_t(error) << 26 | uint32_t(missing) << 25 |
               uint32_t(outside) << 24 | uint32_t(wrong) << 23 | (flagged ? 0 : uint32_t(c.sad));
    }

    Message expect_result(const Ctu &ctu)
    {
        int status = ctu.flushed ? 4 : ctu.status;
        int ncu = (status == 0 || status == 3) ? ctu.cus.size() : 0;
        Message m;
        m.push_back({0, uint64_t(1 + 4 * ncu) << 8 | 0x81});
        m.push_back({1, uint64_t(ctu.picnum) | uint64_t(ctu.x) << 8 | uint64_t(ctu.y) << 12 |
                        uint64_t(ncu) << 16 | uint64_t(ctu.index) << 23 | uint64_t(status) << 31});
        for (int c = 0; c < ncu; ++c) {
            const auto &cands = ctu.cus[c];
            m.push_back({1, uint64_t(c) | uint64_t(cands.size()) << 6});
            for (int p = 0; p < 3; ++p) {
                uint64_t word = 0;
                for (int h = 0; h < 2; ++h) {
                    size_t i = 2 * p + h;
                    if (i < cands.size())
                        word |= uint64_t(cand_word(ctu, cands[i])) << (32 * h);
                }
                m.push_back({1, word});
            }
        }
        m.push_back({2, 0});
        return m;
    }

    // ---- stimulus for one CTU --------------------------------------
    void feed(Ctu &ctu)
    {
        if (!ctu.has_slot || (ctu.status != 0 && ctu.status != 3))
            return;
        for (size_t cu = 0; cu < ctu.cus.size(); ++cu) {
            auto &cands = ctu.cus[cu];
            for (size_t i = 0; i < cands.size(); ++i) {
                Cand &c = cands[i];
                int engine = cu % 2;
                uint64_t rec = uint64_t(cu) | uint64_t(i) << 6 | uint64_t(c.type) << 9 | uint64_t(c.dir) << 12 |
                               uint64_t(c.flags) << 18 | uint64_t(ctu.slot) << 22 |
                               uint64_t(i + 1 == cands.size()) << 23 | uint64_t(c.ntask) << 24;
                int id = accepted.size();
                accepted.push_back(false);
                cand_queue[engine].push_back({rec, id});
                ++records[ctu.slot];

                // the tasks come back from the lanes in runs of random length
                int left = ctu.status == 0 ? c.ntask : 0;
                while (left > 0) {
                    int run = std::min(left, 1 + rand() % 12);
                    long sad = rand() % 5000;
                    bool out = (rand() % 40) == 0;
                    c.sad += sad;
                    c.outside |= out;
                    uint64_t word = uint64_t(cu) | uint64_t(i) << 6 | uint64_t(ctu.slot) << 9 |
                                    uint64_t(sad) << 10 | uint64_t(out) << 33 | uint64_t(run) << 34;
                    // released only after its record was taken
                    pending.push_back({-1, word, id});
                    tasks[ctu.slot] += run;
                    left -= run;
                }
            }
        }
        slot_fed[ctu.slot] = true;
    }

    // ---- one clock ------------------------------------------------
    void drive()
    {
        auto &t = *top;

        // records
        t.cand_valid = 0;
        for (int e = 0; e < 2; ++e)
            if (!cand_queue[e].empty() && (rand() % 4) != 0) {
                t.cand_valid |= 1 << e;
                set_bits(t.cand_data, e * CAND_W, CAND_W, cand_queue[e].front().first);
            }

        // lane results
        t.lres_valid = 0;
        for (int k = 0; k < LANES; ++k)
            if (!lane_queue[k].empty() && (rand() % 3) != 0) {
                t.lres_valid |= 1 << k;
                set_bits(t.lres_data, k * LRES_W, LRES_W, lane_queue[k].front());
            }

        // parser messages
        t.pr_valid = !parser_queue.empty() && (steady || (rand() % 2));
        if (!parser_queue.empty()) {
            t.pr_kind = parser_queue.front().first;
            t.pr_data = parser_queue.front().second;
        }

        t.ob_ready = (rand() % 4) != 0;

        // order queue head and slot state
        t.order_valid = order_head < released;
        if (t.order_valid) {
            const Ctu &ctu = ctus[order_head];
            t.order_has_slot = ctu.has_slot;
            t.order_slot = ctu.slot;
            t.order_flushed = ctu.flushed;
            t.order_hdr = uint64_t(ctu.picnum) | uint64_t(ctu.x) << 8 | uint64_t(ctu.y) << 12 |
                          uint64_t(ctu.cus.size()) << 16 | uint64_t(ctu.status) << 53 |
                          uint64_t(ctu.index) << 56;
        }
        t.slot_finished = 0;
        for (int s = 0; s < 2; ++s) {
            if (slot_busy[s] && records_seen[s] == records[s] && tasks_seen[s] == tasks[s])
                t.slot_finished |= 1 << s;
        }
        for (size_t i = order_head; i < released; ++i) {
            const Ctu &ctu = ctus[i];
            if (!ctu.has_slot)
                continue;
            uint64_t hdr = uint64_t(ctu.picnum) | uint64_t(ctu.x) << 8 | uint64_t(ctu.y) << 12 |
                           uint64_t(ctu.cus.size()) << 16 | uint64_t(ctu.flushed ? 4 : ctu.status) << 53 |
                           uint64_t(ctu.index) << 56;
            set_bits(t.slot_hdr, 64 * ctu.slot, 64, hdr);
            set_bits(t.slot_ctx, 3 * ctu.slot, 3, ctu.ctx);
            set_bits(t.slot_hit, 3 * ctu.slot, 3, ctu.hit);
            set_bits(t.slot_nocand, ctu.slot, 1, ctu.nocand);
        }
    }

    void edge()
    {
        auto &t = *top;

        // accepted records release their results to random lanes
        for (int e = 0; e < 2; ++e)
            if ((t.cand_valid >> e) & 1 && (t.cand_ready >> e) & 1) {
                accepted[cand_queue[e].front().second] = true;
                cand_queue[e].pop_front();
            }
        for (int k = 0; k < LANES; ++k)
            if ((t.lres_valid >> k) & 1 && (t.lres_ready >> k) & 1)
                lane_queue[k].pop_front();
        if (t.pr_valid && t.pr_ready)
            parser_queue.pop_front();

        // progress as the scheduler counts it
        if (t.cand_seen_valid)
            ++records_seen[t.cand_seen_slot];
        if (t.lres_seen_valid)
            tasks_seen[t.lres_seen_slot] += t.lres_seen_count;

        for (auto &p : pending) {
            if (p.due < 0 && accepted[p.id])
                p.due = cycle + rand() % 3;
        }
        for (auto it = pending.begin(); it != pending.end();) {
            if (it->due >= 0 && it->due <= cycle) {
                lane_queue[rand() % LANES].push_back(it->word);
                it = pending.erase(it);
            } else
                ++it;
        }

        // outbound stream
        if (t.ob_valid && t.ob_ready) {
            if (t.ob_kind == 0) {
                check.expect(!in_message, "header inside a message at cycle %ld", cycle);
                in_message = true;
                current.clear();
            }
            current.push_back({t.ob_kind, t.ob_data});
            if (t.ob_kind == 2) {
                in_message = false;
                bool result = (current[0].second & 0xff) == 0x81;
                bool flush = (current[0].second & 0xff) == 0x84;
                if (result)
                    ++results_out;
                if (result && current.size() > 1 && field(current[1].second, 31, 4) == 4)
                    ++flushed_seen;
                if (flush && check.expect(!flush_after.empty(), "%s: unexpected FLUSH", name)) {
                    check.expect(results_out >= flush_after.front(), "%s: FLUSH after %d RESULTs, before the flushed CTU",
                                 name, results_out);
                    flush_after.pop_front();
                }

                // dropped count against the RESULTs of status 4 since the last FLUSH
                if (flush && current.size() > 1) {
                    int dropped = field(current[1].second, 4, 8);
                    check.expect(dropped == flushed_seen, "%s: FLUSH drops %d, %d RESULTs of status 4 before it",
                                 name, dropped, flushed_seen);
                    flushed_seen = 0;
                    ++flush_checks;
                }
                auto &queue = result ? expect_results : expect_parser;
                if (check.expect(!queue.empty(), "unexpected message type %02x", int(current[0].second & 0xff))) {
                    const Message &want = queue.front();
                    bool same = want.size() == current.size();
                    for (size_t i = 0; same && i < want.size(); ++i)
                        same = want[i] == current[i];
                    if (!check.expect(same, "%s: message %02x differs", name, int(current[0].second & 0xff))) {
                        for (size_t i = 0; i < std::max(want.size(), current.size()); ++i)
                            printf("  %2zu  got %d:%016llx  want %d:%016llx\n", i,
                                   i < current.size() ? current[i].first : -1,
                                   (unsigned long long)(i < current.size() ? current[i].second : 0),
                                   i < want.size() ? want[i].first : -1,
                                   (unsigned long long)(i < want.size() ? want[i].second : 0));
                    }
                    queue.pop_front();
                }
            }
        }

        // the collector reports the head and frees its slot
        if (t.order_pop) {
            check.expect(order_head < released, "pop with an empty order queue");
            ++order_head;
        }
        for (int s = 0; s < 2; ++s)
            if ((t.result_sent >> s) & 1) {
                check.expect(slot_busy[s], "slot %d sent while free", s);
                slot_busy[s] = false;
                records[s] = records_seen[s] = tasks[s] = tasks_seen[s] = 0;
            }

        // next CTU once its slot is free
        if (released < ctus.size()) {
            Ctu &ctu = ctus[released];
            if (!ctu.has_slot || !slot_busy[ctu.slot]) {
                if (!ctu.offered) {
                    ctu.offered = true;
                    if (ctu.reply_after)
                        queue_reply(released);
                    if (ctu.flush_after)
                        queue_flush(ctu);
                    release_at = cycle + ctu.flush_lead;
                }
                if (cycle >= release_at) {
                    if (ctu.has_slot)
                        slot_busy[ctu.slot] = true;
                    feed(ctu);
                    expect_results.push_back(expect_result(ctu));
                    ++released;
                    if (ctu.flushed) {
                        last_flushed = released;
                        if (!ctu.counted)
                            ++flushed_pending;
                    }
                }
            }
        }
    }

    // ---- parser messages -------------------------------------------
    void queue_reply(int i)
    {
        Message m = {{0, 0x183}, {1, uint64_t(0x1234 + i) | uint64_t(0xabcd0000u + i) << 16}, {2, 0}};
        for (auto &w : m)
            parser_queue.push_back(w);
        expect_parser.push_back(m);
    }

    // The parser sends the dropped field as 0. The collector must write
    // the flushed CTUs queued since the last FLUSH into it, this CTU too
    // when it is flushed, even though it is queued after the FLUSH.
    void queue_flush(Ctu &ctu)
    {
        ++flushes;
        Message m = {{0, 0x184}, {1, uint64_t(flushes) << 12 | 4}, {2, 0}};
        for (auto &w : m)
            parser_queue.push_back(w);
        int dropped = flushed_pending + (ctu.flushed ? 1 : 0);
        m[1].second |= uint64_t(dropped) << 4;
        expect_parser.push_back(m);
        flush_after.push_back(ctu.flushed ? int(released) + 1 : last_flushed);
        ctu.counted = ctu.flushed;
        flushed_pending = 0;
    }

    int run()
    {
        auto &t = *top;
        // every input offers a transfer while reset is held
        t.rst = 1;
        t.clk = 0;
        t.cand_valid = 3;
        t.lres_valid = (1 << LANES) - 1;
        t.pr_valid = 1;
        t.pr_kind = 0;
        t.eval();
        for (int i = 0; i < 4; ++i) {
            t.clk = 1; t.eval();
            t.clk = 0;
            t.cand_valid = i < 2 ? 3 : 0;
            t.eval();
            check.expect(!t.cand_ready && !t.lres_ready && !t.pr_ready && !t.ob_valid,
                         "a port is ready in reset");
        }
        t.rst = 0;
        for (cycle = 0; cycle < 2000000; ++cycle) {
            drive();
            t.eval();
            edge();
            t.clk = 1;
            t.eval();
            t.clk = 0;
            t.eval();
            if (released == ctus.size() && expect_results.empty() && expect_parser.empty() && parser_queue.empty())
                break;
        }
        check.expect(expect_results.empty() && expect_parser.empty(),
                     "%s: time-out with %zu results and %zu parser messages outstanding",
                     name, expect_results.size(), expect_parser.size());
        check.expect(flush_checks == flushes, "%s: %d of %d FLUSHes seen", name, flush_checks, flushes);
        return 0;
    }
};

// ---- scenarios ----------------------------------------------------
static Ctu make_ctu(int i)
{
    Ctu c;
    c.index = i % 256;
    c.slot = i % 2;
    c.picnum = 40 + i / 10;
    c.x = i % 15;
    c.y = (i / 15) % 9;
    c.status = 0;
    c.ctx = 7;
    c.hit = 0;
    switch (i % 10) {
    case 3: c.ctx = 5; break;                 // list 0 rows missing
    case 4: c.ctx = 6; break;                 // collocated rows missing
    case 5: c.hit = 4; break;                 // list 1 slot rewritten
    case 6: c.status = 3; break;              // out of order
    case 7: c.has_slot = false; c.status = 1; break;
    case 8: c.flushed = i > 30; break;
    case 9: c.nocand = i > 30; break;
    default: break;
    }
    int ncu = (i == 0) ? 64 : 1 + rand() % 12;
    c.cus.resize(ncu);
    for (auto &cu : c.cus) {
        int ncand = c.nocand ? 0 : 1 + rand() % 5;
        for (int k = 0; k < ncand; ++k) {
            Cand cand;
            cand.type = rand() % 5;
            cand.dir = 1 + rand() % 3;
            cand.flags = (rand() % 8 == 0) ? (1 << (rand() % 4)) : 0;
            cand.ntask = (cand.flags & 1) ? 0 : rand() % 300;
            cu.push_back(cand);
        }
    }
    return c;
}

// a header that met the flush in the scheduler's event stages
static Ctu lost_header(int i, int lead)
{
    Ctu c = make_ctu(i);
    c.has_slot = false;
    c.flushed = true;
    c.flush_after = true;
    c.flush_lead = lead;
    return c;
}

static void run_directed(Checker &check, const char *name, const std::vector<Ctu> &ctus)
{
    Tb tb(check, name);
    tb.steady = true;
    tb.ctus = ctus;
    tb.run();
    printf("%s: %d RESULTs, %d FLUSHes\n", name, tb.results_out, tb.flush_checks);
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Checker check("tb_collector");
    srand(5);

    // Mixed stream. FLUSHes follow CTU 20 (none dropped), 38 (one in
    // its slot), 49 (48 and 49 flushed) and 58 (one without a slot).
    {
        Tb tb(check, "stream");
        for (int i = 0; i < 60; ++i) {
            Ctu c = make_ctu(i);
            c.flush_after = i == 20 || i == 38 || i == 49 || i == 58;
            c.flushed |= i == 49;
            c.has_slot &= i != 58;
            tb.ctus.push_back(c);

            // a register read answer now and then
            if (i % 7 == 2)
                tb.queue_reply(i);
        }
        tb.run();
        printf("stream: %d RESULTs, %d FLUSHes\n", tb.results_out, tb.flush_checks);
    }

    // The FLUSH is offered up to 6 clocks before the lost header reaches
    // the order input, and must still follow its RESULT.
    for (int lead = 0; lead <= 6; ++lead) {
        std::string name = "lost header " + std::to_string(lead) + " clocks after the FLUSH";
        run_directed(check, name.c_str(), {lost_header(100, lead)});
    }

    {
        Ctu costed = make_ctu(110);
        costed.flushed = true;
        run_directed(check, "flushed CTU and a lost header", {costed, lost_header(111, 6)});
    }
    {
        Ctu lost = lost_header(120, 0);
        lost.reply_after = true;
        run_directed(check, "REG_DATA between the RESULT and its FLUSH", {lost});
    }
    {
        Ctu quiet = make_ctu(131);
        quiet.flush_after = true;
        run_directed(check, "two FLUSHes", {lost_header(130, 2), quiet});
    }
    return check.finish();
}
