// ===================================================================
// test_system.cpp : system model rules on hand-made streams
// ===================================================================
#include <cstdio>
#include <string>
#include <vector>

#include "formats.h"
#include "link.h"
#include "system.h"

using namespace sbm;

static int passed = 0;
static int failed = 0;

#define CHECK(cond)                                                          \
    do {                                                                     \
        if (cond) {                                                          \
            ++passed;                                                        \
        } else {                                                             \
            ++failed;                                                        \
            std::printf("FAIL %s:%d %s\n", __FILE__, __LINE__, #cond);       \
        }                                                                    \
    } while (0)

// ---- stream builder -----------------------------------------------
struct Host {
    std::vector<HostEvent> events;
    int ctuStarted = 0;
    int refStarted = 0;

    void add(HostEvent::Kind kind, long count = 0, double us = 0, const std::string& text = "")
    {
        HostEvent event;
        event.kind  = kind;
        event.count = count;
        event.us    = us;
        event.text  = text;
        events.push_back(event);
    }

    void frame(int type, const Beats& beats)
    {
        HostEvent event;
        event.kind  = HostEvent::FRAME;
        event.type  = type;
        event.beats = beats;
        event.ctuCount = (type == MSG_CU_JOBS || type == MSG_CTU_LUMA) ? ctuStarted - 1 : ctuStarted;
        event.refCount = refStarted;
        if (type == MSG_CTU_HEADER)
            ++ctuStarted;
        if (type == MSG_REF_BLOCK)
            ++refStarted;
        events.push_back(event);
    }

    void train()
    {
        add(HostEvent::TRAIN, 32);
        ctuStarted = 0;
        refStarted = 0;
    }
};

// P picture 256x128 with one reference in slot 2, POC 7 to POC 6
static PicParams picture(int bank, int number)
{
    PicParams pic;
    pic.bank = bank;
    pic.pictureNumber = number;
    pic.poc = 7;
    pic.sliceP = true;
    pic.numRef[0] = 1;
    pic.colFromL0 = true;
    pic.sbtmvpEnabled = true;
    pic.affineEnabled = true;
    pic.maxNumSubblockMergeCand = 2;
    pic.width = 256;
    pic.height = 128;
    pic.refPoc[0][0] = 6;
    pic.refSlot[0][0] = 2;
    return pic;
}

static void reference(Host& host, int poc, int firstRow, int lastRow, bool motion, uint8_t value, int slot = 2)
{
    for (int row = firstRow; row <= lastRow; ++row) {
        RefBlockHeader header;
        header.slot = slot;
        header.row = row;
        header.first = row == 0;
        header.poc = poc;
        std::vector<uint8_t> samples(256, value);
        host.frame(MSG_REF_BLOCK, pack_ref_luma(header, samples.data(), 256));
    }
    if (!motion)
        return;
    for (int row = 0; row < 8; ++row) {
        RefBlockHeader header;
        header.slot = slot;
        header.kind = REF_MOTION;
        header.row = row;
        header.poc = poc;
        std::vector<ColEntry> entries(16);
        host.frame(MSG_REF_BLOCK, pack_ref_motion(header, entries.data(), 16));
    }
}

// One CTU at column ctuX with one 8x8 CU at (8, 8) and no neighbours
static void ctu_header(Host& host, int number, int ctuX, int cus = 1)
{
    CtuHeader header;
    header.pictureNumber = number;
    header.ctuX = ctuX;
    header.numCu = cus;
    host.frame(MSG_CTU_HEADER, Beats{pack_ctu_header(header)});
}

static CuJob plain_cu(int ctuX)
{
    CuJob cu;
    cu.x = ctuX * 128 + 8;
    cu.y = 8;
    return cu;
}

static void ctu_body(Host& host, int ctuX, uint8_t value, const CuJob* cu = nullptr)
{
    Beats jobs;
    CuJob plain = plain_cu(ctuX);
    pack_cu_job(cu ? *cu : plain, ctuX, 0, jobs);
    host.frame(MSG_CU_JOBS, jobs);
    std::vector<uint8_t> rows(16 * 128, value);
    for (int part = 0; part < 8; ++part)
        host.frame(MSG_CTU_LUMA, pack_ctu_luma(16 * part, rows.data()));
}

static bool run(const Host& host, SystemModel& model, std::string& error)
{
    error.clear();
    return model.run(host.events, error);
}

static std::vector<CtuResult> results(const SystemModel& model)
{
    std::vector<CtuResult> out;
    for (const OutMessage& message : model.messages()) {
        CtuResult result;
        if (message.type == MSG_RESULT && unpack_result(message.beats, result))
            out.push_back(result);
    }
    return out;
}

static Host started(int poc = 6)
{
    Host host;
    host.train();
    host.frame(MSG_PICTURE_START, pack_picture_start(picture(0, 1)));
    reference(host, poc, 0, 127, true, 100);
    return host;
}

// ---- good CTU, end to end -----------------------------------------
static void test_good_ctu()
{
    Host host = started();
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    host.add(HostEvent::IDLE, 4);

    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 1);
    if (out.size() != 1)
        return;
    CHECK(out[0].status == ST_GOOD && out[0].index == 0 && out[0].pictureNumber == 1);
    CHECK(out[0].cus.size() == 1 && out[0].cus[0].candidates.size() == 2);
    // zero candidates on flat pictures: 64 samples of |100 - 90|
    for (const CandidateResult& c : out[0].cus[0].candidates)
        CHECK(c.type == CAND_ZERO && c.flags == 0 && c.sad == 640 && c.dir == 1);
    CHECK(model.candidate_lines().size() == 2 + 2 * 4);
    CHECK(model.candidate_lines()[0] == "C 00 00 0 4 1 0 0 0 004");
}

// ---- rows received after the CTU_HEADER ---------------------------
static void test_watermark_rule()
{
    Host host;
    host.train();
    host.frame(MSG_PICTURE_START, pack_picture_start(picture(0, 1)));
    reference(host, 6, 0, 100, true, 100);
    ctu_header(host, 1, 0);
    reference(host, 6, 101, 127, false, 100);
    ctu_body(host, 0, 90);
    ctu_header(host, 1, 1);
    ctu_body(host, 1, 90);

    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 2);
    if (out.size() != 2)
        return;
    const CandidateResult& early = out[0].cus[0].candidates[0];
    const CandidateResult& later = out[1].cus[0].candidates[0];
    CHECK(early.flags == RF_NOT_STORED && early.sad == 0);
    CHECK(later.flags == 0 && later.sad == 640);
    CHECK(model.candidate_lines()[0] == "C 00 00 0 4 1 0 0 4 000");
}

// ---- reference named with another POC ----------------------------
static void test_wrong_poc()
{
    Host host = started(5);
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_NOT_STORED);

    // the collocated picture in slot 3 is right, the cached one is not
    Host split;
    split.train();
    PicParams pic = picture(0, 1);
    pic.numRef[0] = 2;
    pic.refPoc[0][1] = 4;
    pic.refSlot[0][1] = 3;
    pic.colRefIdx = 1;
    split.frame(MSG_PICTURE_START, pack_picture_start(pic));
    reference(split, 5, 0, 127, true, 100, 2);
    reference(split, 4, 0, 127, true, 100, 3);
    ctu_header(split, 1, 0);
    ctu_body(split, 0, 90);
    SystemModel second;
    CHECK(run(split, second, error));
    out = results(second);
    CHECK(out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_NOT_STORED);
    if (out.size() == 1)
        CHECK(out[0].cus[0].candidates[1].flags == RF_NOT_STORED);
}

// ---- rewrite whose first block was lost ---------------------------
static void test_lost_first_block()
{
    Host host = started();
    host.add(HostEvent::WAIT, 0, 300);
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    host.add(HostEvent::WAIT, 0, 300);
    host.add(HostEvent::LOSE);
    reference(host, 8, 0, 3, false, 50);
    ctu_header(host, 1, 1);
    ctu_body(host, 1, 90);

    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 2 && out[0].cus[0].candidates[0].flags == 0);
    if (out.size() == 2)
        CHECK(out[1].cus[0].candidates[0].flags == RF_NOT_STORED);

    // without the wait the overwrite comes inside the result bound
    Host soon = started();
    ctu_header(soon, 1, 0);
    ctu_body(soon, 0, 90);
    soon.add(HostEvent::LOSE);
    reference(soon, 8, 0, 3, false, 50);
    SystemModel second;
    CHECK(!run(soon, second, error));
}

// ---- rows sent again without a first block ------------------------
static void test_resent_rows()
{
    // rows 1 to 3 again lower the watermark to row 1
    Host host = started();
    host.add(HostEvent::WAIT, 0, 300);
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    host.add(HostEvent::WAIT, 0, 300);
    reference(host, 6, 1, 3, false, 100);
    ctu_header(host, 1, 1);
    ctu_body(host, 1, 90);
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 2 && out[0].cus[0].candidates[0].flags == 0);
    if (out.size() == 2)
        CHECK(out[1].cus[0].candidates[0].flags == RF_NOT_STORED);

    // and count as a rewrite for an open CTU
    Host open = started();
    ctu_header(open, 1, 0);
    reference(open, 6, 1, 1, false, 100);
    ctu_body(open, 0, 90);
    SystemModel second;
    CHECK(run(open, second, error));
    out = results(second);
    CHECK(out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_NOT_STORED);

    // a row of another POC restarts the slot under an open CTU, even at
    // the watermark
    Host other = started();
    ctu_header(other, 1, 0);
    reference(other, 8, 128, 128, false, 100);
    ctu_body(other, 0, 90);
    SystemModel third;
    CHECK(run(other, third, error));
    out = results(third);
    CHECK(out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_NOT_STORED);
}

// ---- wrong reference ----------------------------------------------
static void test_wrong_reference()
{
    Host host;
    host.train();
    PicParams pic = picture(0, 1);
    pic.numRef[0] = 2;
    pic.refPoc[0][1] = 6;
    pic.refSlot[0][1] = 2;
    pic.cachedRefIdx[0] = 1;
    host.frame(MSG_PICTURE_START, pack_picture_start(pic));
    reference(host, 6, 0, 127, true, 100);
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_WRONG_REF);
}

// ---- outside the window -------------------------------------------
static void test_outside_window()
{
    Host host = started();
    CuJob cu = plain_cu(0);
    const int corners[3] = {NB_B2, NB_B1, NB_A1};
    for (int n : corners) {
        cu.nb[n].available = true;
        cu.nb[n].predFlag[0] = true;
        cu.nb[n].mv[0] = {16 * 300, 0};
    }
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90, &cu);
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 1);
    if (out.size() != 1)
        return;
    bool outside = false;
    for (const CandidateResult& c : out[0].cus[0].candidates)
        outside |= c.flags == RF_OUTSIDE && c.sad == 0;
    CHECK(outside);
}

// ---- drops and statuses -------------------------------------------
static void test_statuses()
{
    Host host = started();

    // CTU 0: a lost CU_JOBS frame drops it at the next frame
    ctu_header(host, 1, 0);
    host.add(HostEvent::LOSE);
    ctu_body(host, 0, 90);

    // CTU 1: unknown picture number
    ctu_header(host, 9, 1);
    ctu_body(host, 1, 90);

    // CTU 2: CTU 0 again, out of order
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);

    // CTU 3: two CUs announced, one sent
    ctu_header(host, 1, 1, 2);
    ctu_body(host, 1, 90);

    // CTU 4: its header is lost, and the idle word names it
    host.add(HostEvent::LOSE);
    ctu_header(host, 1, 1);
    host.add(HostEvent::IDLE, 2);

    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(out.size() == 5);
    if (out.size() != 5)
        return;
    CHECK(out[0].index == 0 && out[0].status == ST_DROPPED && out[0].cus.empty());
    CHECK(out[1].index == 1 && out[1].status == ST_UNKNOWN_PIC && out[1].cus.empty());
    CHECK(out[2].index == 2 && out[2].status == ST_OUT_OF_ORDER && out[2].cus.size() == 1);
    CHECK(out[2].cus[0].candidates[0].flags == RF_ERROR && out[2].cus[0].candidates[0].sad == 0);
    CHECK(out[3].index == 3 && out[3].status == ST_BAD_CU && out[3].cus.empty());
    CHECK(out[4].index == 4 && out[4].status == ST_DROPPED && out[4].pictureNumber == 0);
    CHECK(model.counters().sequenceGaps == 2);

    // the error counters read back once nothing is in flight
    host.add(HostEvent::WAIT, 0, 300);
    const int addresses[] = {REG_ID, REG_SEQ_GAPS, REG_CTU_DROPPED, REG_UNKNOWN_PIC, REG_PIC_REJECTED, 0x7ffc};
    const uint32_t values[] = {0x53424D43u, 2, 2, 1, 0, 0};
    for (int address : addresses)
        host.frame(MSG_REG_READ, Beats{pack_reg_read(address)});
    SystemModel second;
    CHECK(run(host, second, error));
    const std::vector<OutMessage>& messages = second.messages();
    CHECK(messages.size() == 5 + 6);
    for (int i = 0; i < 6 && messages.size() == 11; ++i) {
        int address;
        uint32_t data;
        unpack_reg_beat(messages[5 + i].beats[0], address, data);
        CHECK(messages[5 + i].type == MSG_REG_DATA && address == addresses[i] && data == values[i]);
    }
}

// ---- register writes ----------------------------------------------
static void test_registers()
{
    // a run limit of 2 makes two bad frames a burst
    Host host = started();
    host.frame(MSG_REG_WRITE, Beats{pack_reg_write(REG_BAD_RUN_LIMIT, 2)});
    for (int i = 0; i < 2; ++i) {
        host.add(HostEvent::CORRUPT);
        host.frame(MSG_REG_WRITE, Beats{0});
    }
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    CHECK(model.messages().size() == 1 && model.messages()[0].type == MSG_FLUSH);

    // a limit of 0 turns the rule off
    Host off = started();
    off.frame(MSG_REG_WRITE, Beats{pack_reg_write(REG_BAD_RUN_LIMIT, 0)});
    for (int i = 0; i < 6; ++i) {
        off.add(HostEvent::CORRUPT);
        off.frame(MSG_REG_WRITE, Beats{0});
    }
    off.frame(MSG_REG_READ, Beats{pack_reg_read(REG_BAD_FRAMES)});
    SystemModel second;
    CHECK(run(off, second, error));
    CHECK(second.messages().size() == 1 && second.messages()[0].type == MSG_REG_DATA);
    if (second.messages().size() == 1)
        CHECK(get_bits(second.messages()[0].beats[0], 47, 16) == 6);

    // BUILD depends on the build, so reading it is refused
    Host build = started();
    build.frame(MSG_REG_READ, Beats{pack_reg_read(REG_BUILD)});
    SystemModel third;
    CHECK(!run(build, third, error));
}

// ---- CRC burst, flush and training --------------------------------
static void test_crc_burst()
{
    Host host = started();
    host.add(HostEvent::WAIT, 0, 300);
    ctu_header(host, 1, 0);
    for (int i = 0; i < 4; ++i) {
        host.add(HostEvent::CORRUPT);
        host.frame(MSG_CU_JOBS, Beats{0});
    }
    // ignored until training
    ctu_header(host, 1, 1);
    ctu_body(host, 1, 90);
    host.train();
    host.frame(MSG_PICTURE_START, pack_picture_start(picture(0, 1)));
    reference(host, 6, 0, 127, true, 100);
    ctu_header(host, 1, 1);
    ctu_body(host, 1, 90);

    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    const std::vector<OutMessage>& messages = model.messages();
    CHECK(messages.size() == 3);
    if (messages.size() != 3)
        return;
    CtuResult flushed;
    CHECK(unpack_result(messages[0].beats, flushed) && flushed.status == ST_FLUSHED && flushed.index == 0);
    FlushMessage flush = unpack_flush(messages[1].beats[0]);
    CHECK(messages[1].type == MSG_FLUSH && flush.reason == FLUSH_CRC_BURST && flush.dropped == 1 && flush.count == 1);
    CtuResult after;
    CHECK(unpack_result(messages[2].beats, after) && after.status == ST_GOOD && after.index == 0 && after.ctuX == 1);
    CHECK(after.cus[0].candidates[0].sad == 640);

    // three bad frames in a row are not a burst, nor are four with a
    // good frame between
    Host three = started();
    for (int i = 0; i < 3; ++i) {
        three.add(HostEvent::CORRUPT);
        three.frame(MSG_REG_WRITE, Beats{0});
    }
    SystemModel second;
    CHECK(run(three, second, error) && second.messages().empty());
    Host broken = started();
    for (int i = 0; i < 5; ++i) {
        if (i != 2)
            broken.add(HostEvent::CORRUPT);
        broken.frame(MSG_REG_WRITE, Beats{0});
    }
    SystemModel third;
    CHECK(run(broken, third, error) && third.messages().empty() && third.counters().badFrames == 4);
}

// ---- CRC burst while a CTU is costed ------------------------------
static void burst(Host& host)
{
    for (int i = 0; i < 4; ++i) {
        host.add(HostEvent::CORRUPT);
        host.frame(MSG_REG_WRITE, Beats{0});
    }
}

static void test_burst_while_costing()
{
    // One 128x128 CU of two candidates is 32,768 samples, at least 9.75 us
    CuJob whole;
    whole.log2w = 7;
    whole.log2h = 7;
    Host host = started();
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90, &whole);

    Host costing = host;
    burst(costing);
    SystemModel model;
    std::string error;
    CHECK(run(costing, model, error));
    CHECK(model.messages().size() == 2 && model.candidate_lines().empty());
    if (model.messages().size() == 2) {
        CtuResult flushed;
        CHECK(unpack_result(model.messages()[0].beats, flushed) && flushed.status == ST_FLUSHED &&
              flushed.index == 0 && flushed.cus.empty());
        FlushMessage flush = unpack_flush(model.messages()[1].beats[0]);
        CHECK(flush.reason == FLUSH_CRC_BURST && flush.dropped == 1);
    }

    // the next CTU message open as well
    Host open = host;
    ctu_header(open, 1, 1);
    open.frame(MSG_CU_JOBS, [] { Beats jobs; pack_cu_job(plain_cu(1), 1, 0, jobs); return jobs; }());
    burst(open);
    SystemModel second;
    CHECK(run(open, second, error));
    std::vector<CtuResult> out = results(second);
    CHECK(out.size() == 2 && second.messages().size() == 3);
    if (out.size() == 2 && second.messages().size() == 3) {
        CHECK(out[0].status == ST_FLUSHED && out[0].index == 0 && out[1].status == ST_FLUSHED && out[1].index == 1);
        CHECK(unpack_flush(second.messages()[2].beats[0]).dropped == 2);
    }

    // 8.5 us later, inside the margin for the receive path
    Host late = host;
    late.add(HostEvent::WAIT, 0, 8.5);
    burst(late);
    SystemModel third;
    CHECK(!run(late, third, error) && error.find("flush") != std::string::npos);

    // a CTU of 128 samples may be done before the burst arrives
    Host small = started();
    ctu_header(small, 1, 0);
    ctu_body(small, 0, 90);
    burst(small);
    SystemModel fourth;
    CHECK(!run(small, fourth, error));

    // a lost clock is seen only after the watchdog
    Host stop = host;
    stop.add(HostEvent::CLOCK_STOP, 0, 150);
    SystemModel fifth;
    CHECK(!run(stop, fifth, error));

    // a CTU with nothing to cost keeps its RESULT, and the FLUSH names none
    Host costless = started(5);
    ctu_header(costless, 1, 0);
    ctu_body(costless, 0, 90);
    burst(costless);
    SystemModel sixth;
    CHECK(run(costless, sixth, error));
    out = results(sixth);
    CHECK(out.size() == 1 && sixth.messages().size() == 2);
    if (out.size() == 1 && sixth.messages().size() == 2) {
        CHECK(out[0].status == ST_GOOD && out[0].cus.size() == 1);
        for (const CandidateResult& c : out[0].cus[0].candidates)
            CHECK(c.flags == RF_NOT_STORED);
        FlushMessage flush = unpack_flush(sixth.messages()[1].beats[0]);
        CHECK(flush.reason == FLUSH_CRC_BURST && flush.dropped == 0);
    }
}

// ---- outcomes that depend on timing are refused -------------------
static void test_ambiguous()
{
    Host host = started();
    ctu_header(host, 1, 0);
    ctu_body(host, 0, 90);
    Host flushSoon = host;
    flushSoon.add(HostEvent::CLOCK_STOP, 0, 150);
    SystemModel model;
    std::string error;
    CHECK(!run(flushSoon, model, error) && error.find("flush") != std::string::npos);

    Host shortStop = host;
    shortStop.add(HostEvent::WAIT, 0, 300);
    shortStop.add(HostEvent::CLOCK_STOP, 0, 20);
    SystemModel second;
    CHECK(!run(shortStop, second, error));

    Host rewrite = host;
    reference(rewrite, 6, 0, 0, false, 100);
    SystemModel third;
    CHECK(!run(rewrite, third, error) && error.find("rewrite") != std::string::npos);

    Host waited = host;
    waited.add(HostEvent::WAIT, 0, 251);
    reference(waited, 6, 0, 0, false, 100);
    SystemModel fourth;
    CHECK(run(waited, fourth, error));

    Host reads = host;
    reads.frame(MSG_REG_READ, Beats{pack_reg_read(0)});
    SystemModel fifth;
    CHECK(!run(reads, fifth, error));
}

// ---- picture start for a busy bank --------------------------------
static void test_busy_bank()
{
    Host host = started();
    ctu_header(host, 1, 0);
    PicParams other = picture(0, 2);
    host.frame(MSG_PICTURE_START, pack_picture_start(other));
    ctu_body(host, 0, 90);
    ctu_header(host, 2, 1);
    ctu_body(host, 1, 90);
    SystemModel model;
    std::string error;
    CHECK(run(host, model, error));
    std::vector<CtuResult> out = results(model);
    CHECK(model.counters().rejectedPictures == 1);
    CHECK(out.size() == 2 && out[0].status == ST_GOOD && out[1].status == ST_UNKNOWN_PIC);
}

// ---- resets -------------------------------------------------------
static void test_resets()
{
    // core reset: FLUSH names no CTU, the banks and counters are gone
    Host core = started();
    core.add(HostEvent::LOSE);
    core.frame(MSG_REG_WRITE, Beats{0});
    core.frame(MSG_REG_WRITE, Beats{0});
    core.add(HostEvent::WAIT, 0, 300);
    ctu_header(core, 1, 0);
    core.add(HostEvent::RESET, 0, 0, "core");
    core.train();
    reference(core, 6, 0, 127, true, 100);
    ctu_header(core, 1, 0);
    ctu_body(core, 0, 90);
    core.add(HostEvent::WAIT, 0, 300);
    core.frame(MSG_REG_READ, Beats{pack_reg_read(REG_SEQ_GAPS)});
    SystemModel model;
    std::string error;
    CHECK(run(core, model, error));
    CHECK(model.counters().sequenceGaps == 1);
    CHECK(model.messages().size() == 3);
    if (model.messages().size() == 3) {
        FlushMessage flush = unpack_flush(model.messages()[0].beats[0]);
        CHECK(flush.reason == FLUSH_CORE_RESET && flush.dropped == 0 && flush.count == 1);
        CHECK(results(model)[0].status == ST_UNKNOWN_PIC);
        CHECK(model.messages()[2].beats[0] == pack_reg_data(REG_SEQ_GAPS, 0));
    }

    // SDRAM reset: the open CTU loses its reference, no message
    Host sdram = started();
    sdram.add(HostEvent::WAIT, 0, 300);
    ctu_header(sdram, 1, 0);
    sdram.add(HostEvent::RESET, 0, 0, "sdram");
    ctu_body(sdram, 0, 90);
    SystemModel second;
    CHECK(run(sdram, second, error));
    std::vector<CtuResult> out = results(second);
    CHECK(second.messages().size() == 1 && out.size() == 1 && out[0].cus[0].candidates[0].flags == RF_NOT_STORED);

    // receiver reset: frames are dropped until training, then the open
    // CTU message is dropped
    Host rx = started();
    ctu_header(rx, 1, 0);
    rx.add(HostEvent::RESET, 0, 0, "rx");
    ctu_body(rx, 0, 90);
    rx.train();
    ctu_header(rx, 1, 0);
    ctu_body(rx, 0, 90);
    SystemModel third;
    CHECK(run(rx, third, error));
    out = results(third);
    CHECK(out.size() == 2 && out[0].status == ST_DROPPED && out[1].status == ST_GOOD && out[1].index == 0);

    // transmitter reset: the open CTU is flushed
    Host tx = started();
    tx.add(HostEvent::WAIT, 0, 300);
    ctu_header(tx, 1, 0);
    tx.add(HostEvent::RESET, 0, 0, "tx");
    SystemModel fourth;
    CHECK(run(tx, fourth, error));
    CHECK(fourth.messages().size() == 2 && unpack_flush(fourth.messages()[1].beats[0]).reason == FLUSH_TX_RESET);
}

int main()
{
    test_good_ctu();
    test_watermark_rule();
    test_wrong_poc();
    test_lost_first_block();
    test_resent_rows();
    test_wrong_reference();
    test_outside_window();
    test_statuses();
    test_crc_burst();
    test_burst_while_costing();
    test_ambiguous();
    test_busy_bank();
    test_registers();
    test_resets();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
