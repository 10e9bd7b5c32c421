// ===================================================================
// tb_derive.cpp : derivation engines against the model
// ===================================================================
#include "Vsbm_derive.h"
#include "verilated.h"

#include "derive.h"
#include "formats.h"
#include "motion.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

using namespace sbm;

// ===================================================================
// Bit fields in Verilator wide signals
// ===================================================================
static void put_bits(uint32_t* words, int low, int width, uint64_t value)
{
    for (int k = 0; k < width; ++k) {
        const int bit = low + k;
        const uint32_t mask = 1u << (bit & 31);
        if ((value >> k) & 1)
            words[bit >> 5] |= mask;
        else
            words[bit >> 5] &= ~mask;
    }
}

static uint64_t get_bits(const uint32_t* words, int low, int width)
{
    uint64_t value = 0;
    for (int k = 0; k < width; ++k) {
        const int bit = low + k;
        if ((words[bit >> 5] >> (bit & 31)) & 1)
            value |= uint64_t(1) << k;
    }
    return value;
}

static void put64(uint64_t& beat, int low, int width, uint64_t value)
{
    const uint64_t mask = (width == 64) ? ~uint64_t(0) : ((uint64_t(1) << width) - 1);
    beat = (beat & ~(mask << low)) | ((value & mask) << low);
}

static uint64_t mv_field(const Mv& mv)
{
    return (uint64_t(uint32_t(mv.x)) & 0x3FFFF) | ((uint64_t(uint32_t(mv.y)) & 0x3FFFF) << 18);
}

static Mv mv_unpack(uint64_t field)
{
    Mv mv;
    mv.x = int32_t(uint32_t(field << 14)) >> 14;
    mv.y = int32_t(uint32_t((field >> 18) << 14)) >> 14;
    return mv;
}

// ===================================================================
// Stimulus
// ===================================================================
struct Options {
    uint32_t    seed      = 1;
    int         ctus      = 200;
    std::string focus     = "mixed";
};

struct Coverage {
    long cands = 0, tasks = 0;
    long type[5] = {0, 0, 0, 0, 0};
    long wrongRef = 0, notStored = 0, errors = 0, boundary = 0, sixInherited = 0;
    long fallbackUni = 0, fallbackBi = 0, noFallbackBi = 0;
    long pSlices = 0, raRule = 0, colMissing = 0, intraEntries = 0;
    long throughputChecked = 0;
    long resets = 0;
    long listClocks = 0, lists = 0, listClocksMax = 0;
};

class Generator {
public:
    explicit Generator(uint32_t seed) : rng_(seed) {}

    int  range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }
    bool chance(int percent) { return range(0, 99) < percent; }

    int mv_component(int scale)
    {
        switch (scale) {
        case 0:  return range(-64, 64);
        case 1:  return range(-2048, 2048);
        case 2:  return range(-32768, 32767);
        default: return range(-131072, 131071);
        }
    }

    Mv random_mv(int scale)
    {
        Mv mv;
        mv.x = mv_component(scale);
        mv.y = mv_component(scale);
        return mv;
    }

private:
    std::mt19937 rng_;
};

struct Picture {
    PicParams             pic;
    int                   gridW = 0;
    int                   gridH = 0;
    std::vector<ColEntry> grid;
    int                   colSlot = 0;
};

static Picture make_picture(Generator& gen, int bank, const std::string& focus)
{
    Picture p;
    PicParams& pic = p.pic;
    pic.bank          = bank;
    pic.pictureNumber = gen.range(0, 255);
    pic.poc           = gen.range(-2000, 2000);
    pic.sliceP        = (focus == "pslice") ? true : gen.chance(20);
    pic.numRef[0]     = gen.range(1, 4);
    pic.numRef[1]     = pic.sliceP ? 0 : gen.range(1, 4);

    // low delay, random access, or a random-access picture with
    // collocated_from_l0 set so the two selection rules part
    int order = gen.range(0, 2);
    if (focus == "rules")
        order = 2;
    for (int list = 0; list < 2; ++list) {
        for (int k = 0; k < 4; ++k) {
            int distance = gen.range(1, gen.chance(10) ? 300 : 16);
            bool after = (order != 0) && gen.chance(list == 1 ? 70 : 30);
            pic.refPoc[list][k] = int16_t(pic.poc + (after ? distance : -distance));
            pic.refSlot[list][k] = gen.range(0, 3);
        }
    }
    if (order == 2 && !pic.sliceP) {
        pic.refPoc[0][0] = int16_t(pic.poc - gen.range(1, 8));
        pic.refPoc[1][0] = int16_t(pic.poc + gen.range(1, 8));
    }
    pic.poc = int16_t(pic.poc);

    pic.colFromL0 = (order == 2) ? true : gen.chance(50);
    const int colList = (pic.sliceP || pic.colFromL0) ? 0 : 1;
    pic.colRefIdx = gen.range(0, pic.numRef[colList] - 1);
    p.colSlot = pic.refSlot[colList][pic.colRefIdx];

    pic.cachedRefIdx[0] = gen.chance(80) ? 0 : gen.range(0, 3);
    pic.cachedRefIdx[1] = gen.chance(80) ? 0 : gen.range(0, 3);
    pic.sbtmvpEnabled   = gen.chance(85);
    pic.affineEnabled   = gen.chance(85);
    pic.sixParamEnabled = gen.chance(70);
    pic.maxNumSubblockMergeCand = gen.chance(75) ? 5 : gen.range(0, 5);
    pic.width  = 64 * gen.range(2, 30);
    pic.height = 8 * gen.range(16, 136);
    if (gen.chance(50)) {
        pic.width  = 1920;
        pic.height = 1088;
    }
    pic.noBackwardPred = derive_no_backward_pred(pic);

    // collocated grid, with intra entries and POC distances that
    // include zero-distance-difference and clipped cases
    p.gridW = pic.width / 16;
    p.gridH = (pic.height + 15) / 16;
    p.grid.resize(size_t(p.gridW) * p.gridH);
    const int scale = gen.range(0, 3);
    for (ColEntry& entry : p.grid) {
        const int kind = gen.range(0, 99);
        entry.pf[0] = kind < 35 || kind >= 70;
        entry.pf[1] = kind >= 35 && kind < 85;
        if (kind >= 85 && kind < 90)
            entry.pf[0] = entry.pf[1] = false;
        for (int list = 0; list < 2; ++list) {
            entry.mv[list] = gen.random_mv(gen.chance(80) ? scale : 3);
            int diff = gen.range(1, gen.chance(10) ? 200 : 20) * (gen.chance(70) ? 1 : -1);
            if (gen.chance(20))
                diff = pic.poc - pic.refPoc[list][0];
            if (diff == 0)
                diff = 1;
            entry.pocDiff[list] = int16_t(diff);
        }
    }
    return p;
}

static void random_neighbour(Generator& gen, const Picture& p, Neighbour& nb, int px, int py,
                             bool left, bool allowAffine, int scale, int cuX, int cuY, bool forceBoundary)
{
    nb = Neighbour();
    if (px < 0 || py < 0 || px >= p.pic.width || py >= p.pic.height || gen.chance(25))
        return;
    nb.available = true;
    const bool p_slice = p.pic.sliceP;
    const int dir = p_slice ? 1 : gen.range(1, 3);
    nb.predFlag[0] = dir & 1;
    nb.predFlag[1] = (dir >> 1) & 1;
    for (int list = 0; list < 2; ++list) {
        if (nb.predFlag[list]) {
            nb.refIdx[list] = gen.range(0, std::max(0, p.pic.numRef[list] - 1));
            if (gen.chance(50))
                nb.refIdx[list] = 0;
            nb.mv[list] = gen.random_mv(scale);
        }
    }
    if (!allowAffine || !gen.chance(forceBoundary ? 90 : 50))
        return;

    nb.affine   = true;
    nb.sixParam = gen.chance(50);
    nb.log2w = gen.range(3, 7);
    nb.log2h = gen.range(3, 7);
    const int w = 1 << nb.log2w;
    const int h = 1 << nb.log2h;
    if (left) {
        nb.x = cuX - w;
        nb.y = py - 4 * gen.range(0, h / 4 - 1);
    } else {
        nb.x = px - 4 * gen.range(0, w / 4 - 1);
        nb.y = (forceBoundary || gen.chance(70)) ? cuY - h : py - 4 * gen.range(0, h / 4 - 1);
    }
    nb.x = std::max(0, nb.x);
    nb.y = std::max(0, nb.y);
    for (int list = 0; list < 2; ++list) {
        if (!nb.predFlag[list])
            continue;
        const Mv base = gen.random_mv(scale);
        const int spread = (scale >= 2) ? 4096 : (gen.chance(30) ? 1024 : 64);
        for (int k = 0; k < 3; ++k) {
            nb.cpMv[list][k].x = std::clamp(base.x + gen.range(-spread, spread), -131072, 131071);
            nb.cpMv[list][k].y = std::clamp(base.y + gen.range(-spread, spread), -131072, 131071);
        }
        const bool boundary = (nb.y + h) % 128 == 0 && nb.y + h == cuY;
        if (boundary)
            nb.cpMv[list][2] = Mv();
    }
}

static CuJob make_cu(Generator& gen, const Picture& p, int ctuX, int ctuY, int index, const std::string& focus)
{
    CuJob cu;
    cu.id = index;
    const int ctbX = ctuX * 128;
    const int ctbY = ctuY * 128;
    const int roomW = std::min(128, p.pic.width - ctbX);
    const int roomH = std::min(128, p.pic.height - ctbY);
    for (int attempt = 0; attempt < 100; ++attempt) {
        cu.log2w = gen.range(3, 7);
        cu.log2h = gen.range(3, 7);
        if (focus == "small") {
            cu.log2w = gen.range(3, 4);
            cu.log2h = gen.range(3, 4);
        }
        if ((1 << cu.log2w) <= roomW && (1 << cu.log2h) <= roomH)
            break;
        cu.log2w = cu.log2h = 3;
    }
    const int w = 1 << cu.log2w;
    const int h = 1 << cu.log2h;
    cu.x = ctbX + 4 * gen.range(0, (roomW - w) / 4);
    cu.y = ctbY + 4 * gen.range(0, (roomH - h) / 4);
    const bool forceBoundary = (focus == "boundary") || gen.chance(15);
    if (forceBoundary && ctuY > 0)
        cu.y = ctbY;

    int scale = gen.range(0, 2);
    if (focus == "fallback")
        scale = 2;
    if (gen.chance(5))
        scale = 3;

    const int x = cu.x;
    const int y = cu.y;
    random_neighbour(gen, p, cu.nb[NB_A0], x - 1, y + h, true, true, scale, x, y, false);
    random_neighbour(gen, p, cu.nb[NB_A1], x - 1, y + h - 1, true, true, scale, x, y, false);
    random_neighbour(gen, p, cu.nb[NB_A2], x - 1, y, true, false, scale, x, y, false);
    random_neighbour(gen, p, cu.nb[NB_B0], x + w, y - 1, false, true, scale, x, y, forceBoundary);
    random_neighbour(gen, p, cu.nb[NB_B1], x + w - 1, y - 1, false, true, scale, x, y, forceBoundary);
    random_neighbour(gen, p, cu.nb[NB_B2], x - 1, y - 1, false, true, scale, x, y, forceBoundary);
    random_neighbour(gen, p, cu.nb[NB_B3], x, y - 1, false, false, scale, x, y, false);

    // A1 pointing at the collocated picture gives a motion shift
    if (cu.nb[NB_A1].available && gen.chance(50)) {
        const int colList = (p.pic.sliceP || p.pic.colFromL0) ? 0 : 1;
        const int list = p.pic.sliceP ? 0 : gen.range(0, 1);
        if (cu.nb[NB_A1].predFlag[list]) {
            for (int k = 0; k < p.pic.numRef[list]; ++k)
                if (p.pic.refPoc[list][k] == p.pic.refPoc[colList][p.pic.colRefIdx])
                    cu.nb[NB_A1].refIdx[list] = k;
        }
    }
    return cu;
}

// ---- records ------------------------------------------------------
static void pack_picture(const PicParams& pic, uint64_t beats[5])
{
    memset(beats, 0, 5 * sizeof(uint64_t));
    put64(beats[0], 0, 1, pic.bank);
    put64(beats[0], 1, 8, pic.pictureNumber);
    put64(beats[0], 9, 16, uint16_t(pic.poc));
    put64(beats[0], 25, 1, pic.sliceP);
    put64(beats[0], 26, 3, pic.numRef[0]);
    put64(beats[0], 29, 3, pic.numRef[1]);
    put64(beats[0], 32, 1, pic.colFromL0);
    put64(beats[0], 33, 2, pic.colRefIdx);
    put64(beats[0], 35, 2, pic.cachedRefIdx[0]);
    put64(beats[0], 37, 2, pic.cachedRefIdx[1]);
    put64(beats[0], 39, 1, pic.sbtmvpEnabled);
    put64(beats[0], 40, 1, pic.affineEnabled);
    put64(beats[0], 41, 1, pic.sixParamEnabled);
    put64(beats[0], 42, 3, pic.maxNumSubblockMergeCand);
    put64(beats[1], 0, 12, pic.width);
    put64(beats[1], 12, 12, pic.height);
    for (int k = 0; k < 4; ++k) {
        put64(beats[2], 16 * k, 16, uint16_t(pic.refPoc[0][k]));
        put64(beats[3], 16 * k, 16, uint16_t(pic.refPoc[1][k]));
        put64(beats[4], 2 * k, 2, pic.refSlot[0][k]);
        put64(beats[4], 8 + 2 * k, 2, pic.refSlot[1][k]);
    }
}

static void pack_cu(const CuJob& cu, int ctuX, int ctuY, uint64_t beats[35])
{
    memset(beats, 0, 35 * sizeof(uint64_t));
    int mask = 0;
    const int affineOrder[5] = {NB_A0, NB_A1, NB_B0, NB_B1, NB_B2};
    for (int k = 0; k < 5; ++k)
        if (cu.nb[affineOrder[k]].available && cu.nb[affineOrder[k]].affine)
            mask |= 1 << k;
    put64(beats[0], 0, 6, cu.id);
    put64(beats[0], 6, 5, (cu.x - ctuX * 128) / 4);
    put64(beats[0], 11, 5, (cu.y - ctuY * 128) / 4);
    put64(beats[0], 16, 3, cu.log2w);
    put64(beats[0], 19, 3, cu.log2h);
    put64(beats[0], 22, 5, mask);
    for (int n = 0; n < NB_COUNT; ++n) {
        const Neighbour& nb = cu.nb[n];
        if (!nb.available)
            continue;
        uint64_t& a = beats[1 + 2 * n];
        uint64_t& b = beats[2 + 2 * n];
        put64(a, 0, 1, 1);
        put64(a, 1, 1, nb.predFlag[0]);
        put64(a, 2, 1, nb.predFlag[1]);
        put64(a, 3, 2, nb.refIdx[0]);
        put64(a, 5, 2, nb.refIdx[1]);
        put64(a, 7, 1, nb.affine);
        put64(a, 8, 1, nb.sixParam);
        put64(a, 9, 36, mv_field(nb.mv[0]));
        put64(b, 0, 36, mv_field(nb.mv[1]));
        put64(b, 36, 11, nb.x);
        put64(b, 47, 11, nb.y);
        put64(b, 58, 3, nb.log2w);
        put64(b, 61, 3, nb.log2h);
    }
    for (int k = 0; k < 5; ++k) {
        const Neighbour& nb = cu.nb[affineOrder[k]];
        if (!(mask & (1 << k)))
            continue;
        for (int list = 0; list < 2; ++list) {
            const Mv* cp = nb.cpMv[list];
            uint64_t& b0 = beats[15 + 4 * k + 2 * list];
            uint64_t& b1 = beats[16 + 4 * k + 2 * list];
            put64(b0, 0, 18, uint32_t(cp[0].x));
            put64(b0, 18, 18, uint32_t(cp[0].y));
            put64(b0, 36, 18, uint32_t(cp[1].x));
            put64(b1, 0, 18, uint32_t(cp[1].y));
            put64(b1, 18, 18, uint32_t(cp[2].x));
            put64(b1, 36, 18, uint32_t(cp[2].y));
        }
    }
}

// ===================================================================
// Harness
// ===================================================================
struct Expected {
    CuJob                  cu;
    int                    slot = 0;
    int                    ctuX = 0, ctuY = 0;
    const Picture*         picture = nullptr;
    bool                   colStored = true;
    int                    ctx = 7;
    uint64_t               acceptCycle = 0;
    std::vector<Candidate> list;
};

struct Stream {
    std::deque<Expected*> cus;
    size_t candIndex = 0;
    size_t taskCu = 0, taskCand = 0, taskSb = 0;
    uint64_t firstTaskCycle = 0;
    uint64_t lastTaskCycle = 0;
    uint64_t lastListCycle = 0;
};

class Bench {
public:
    Bench(const Options& options) : options_(options), gen_(options.seed)
    {
        if (options.focus == "throughput")
            readyPercent_ = 100;
        top_ = new Vsbm_derive;
        top_->clk = 0;
        top_->rst = 1;
        for (int k = 0; k < 4; ++k) {
            tick();
            check_reset_ports();
        }
        top_->rst = 0;
        tick();
    }

    ~Bench() { delete top_; }

    int run();

private:
    void tick();
    void check_reset_ports();
    void drive_inputs();
    bool check_cand(int engine, const uint32_t* words);
    bool check_task(int engine, const uint32_t* words);
    void dump_cu(const Expected& e);
    void fail(const std::string& what) { failed_ = true; failure_ = what; }
    ColAccess accessor(const Picture& p, bool stored);

    Options   options_;
    Generator gen_;
    Vsbm_derive* top_ = nullptr;
    uint64_t  cycle_ = 0;
    bool      failed_ = false;
    std::string failure_;
    Coverage  cov_;

    // CTU store, collocated responder and engines
    uint64_t store_[2][64][64] = {};
    const Picture* colPicture_ = nullptr;
    int       colPending_ = -1;
    int       colRow_ = 0, colFirst_ = 0, colCount_ = 0, colBeat_ = 0, colDelay_ = 0;
    uint64_t  jrNext_[2] = {0, 0};
    uint64_t  jrRam_[2]  = {0, 0};
    Stream    stream_[2];
    std::deque<Expected*> queue_[2];
    int       readyPercent_ = 70;
};

ColAccess Bench::accessor(const Picture& p, bool stored)
{
    return [&p, stored](int gx, int gy) {
        if (!stored || gx < 0 || gy < 0 || gx >= p.gridW || gy >= p.gridH)
            return ColEntry();
        return p.grid[size_t(gy) * p.gridW + gx];
    };
}

void Bench::drive_inputs()
{
    // CTU store read: the RAM takes the address on this edge, and its
    // output register passes the beat on the next
    for (int e = 0; e < 2; ++e) {
        const uint32_t addr = (top_->jr_addr >> (13 * e)) & 0x1FFF;
        jrNext_[e] = store_[(addr >> 12) & 1][(addr >> 6) & 63][addr & 63];
    }
}

void Bench::tick()
{
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++cycle_;
}

// No port may take or offer a transfer while the block is in reset.
void Bench::check_reset_ports()
{
    top_->eval();
    if (top_->cu_req_ready || top_->ctu_col_req_ready || top_->cand_valid || top_->task_valid ||
        top_->col_req_valid) {
        char text[200];
        snprintf(text, sizeof text,
                 "port active in reset: cu_req_ready %d ctu_col_req_ready %d cand_valid %d task_valid %d "
                 "col_req_valid %d",
                 int(top_->cu_req_ready), int(top_->ctu_col_req_ready), int(top_->cand_valid),
                 int(top_->task_valid), int(top_->col_req_valid));
        fail(text);
    }
}

void Bench::dump_cu(const Expected& e)
{
    const CuJob& cu = e.cu;
    const PicParams& pic = e.picture->pic;
    printf("  picture: poc %d %s nref %d/%d colFromL0 %d colRefIdx %d cached %d/%d nobwd %d "
           "sbtmvp %d affine %d six %d max %d size %dx%d colStored %d\n",
           pic.poc, pic.sliceP ? "P" : "B", pic.numRef[0], pic.numRef[1], pic.colFromL0, pic.colRefIdx,
           pic.cachedRefIdx[0], pic.cachedRefIdx[1], pic.noBackwardPred, pic.sbtmvpEnabled,
           pic.affineEnabled, pic.sixParamEnabled, pic.maxNumSubblockMergeCand, pic.width, pic.height,
           e.colStored);
    printf("  refPoc L0 %d %d %d %d  L1 %d %d %d %d\n", pic.refPoc[0][0], pic.refPoc[0][1], pic.refPoc[0][2],
           pic.refPoc[0][3], pic.refPoc[1][0], pic.refPoc[1][1], pic.refPoc[1][2], pic.refPoc[1][3]);
    printf("  CU %d at (%d,%d) %dx%d, CTU (%d,%d) slot %d\n", cu.id, cu.x, cu.y, 1 << cu.log2w, 1 << cu.log2h,
           e.ctuX, e.ctuY, e.slot);
    static const char* names[7] = {"A0", "A1", "A2", "B0", "B1", "B2", "B3"};
    for (int n = 0; n < NB_COUNT; ++n) {
        const Neighbour& nb = cu.nb[n];
        if (!nb.available) {
            printf("  %s unavailable\n", names[n]);
            continue;
        }
        printf("  %s pf %d%d ref %d/%d mv0 (%d,%d) mv1 (%d,%d)", names[n], nb.predFlag[0], nb.predFlag[1],
               nb.refIdx[0], nb.refIdx[1], nb.mv[0].x, nb.mv[0].y, nb.mv[1].x, nb.mv[1].y);
        if (nb.affine)
            printf(" affine%s at (%d,%d) %dx%d cp0 (%d,%d)(%d,%d)(%d,%d) cp1 (%d,%d)(%d,%d)(%d,%d)",
                   nb.sixParam ? "6" : "4", nb.x, nb.y, 1 << nb.log2w, 1 << nb.log2h, nb.cpMv[0][0].x,
                   nb.cpMv[0][0].y, nb.cpMv[0][1].x, nb.cpMv[0][1].y, nb.cpMv[0][2].x, nb.cpMv[0][2].y,
                   nb.cpMv[1][0].x, nb.cpMv[1][0].y, nb.cpMv[1][1].x, nb.cpMv[1][1].y, nb.cpMv[1][2].x,
                   nb.cpMv[1][2].y);
        printf("\n");
    }
    printf("  model list:\n");
    for (size_t k = 0; k < e.list.size(); ++k) {
        const Candidate& c = e.list[k];
        printf("    %zu type %d dir %d ref %d/%d six %d flags %d ntask %d cp0 (%d,%d)(%d,%d)(%d,%d) "
               "cp1 (%d,%d)(%d,%d)(%d,%d)\n",
               k, c.type, c.dir, c.refIdx[0], c.refIdx[1], c.sixParam, c.flags, candidate_task_count(c),
               c.cpMv[0][0].x, c.cpMv[0][0].y, c.cpMv[0][1].x, c.cpMv[0][1].y, c.cpMv[0][2].x, c.cpMv[0][2].y,
               c.cpMv[1][0].x, c.cpMv[1][0].y, c.cpMv[1][1].x, c.cpMv[1][1].y, c.cpMv[1][2].x,
               c.cpMv[1][2].y);
    }
}

bool Bench::check_cand(int engine, const uint32_t* words)
{
    Stream& s = stream_[engine];
    if (s.cus.empty()) {
        fail("engine " + std::to_string(engine) + " sent a candidate record with no CU outstanding");
        return false;
    }
    Expected& e = *s.cus.front();
    const Candidate& c = e.list[s.candIndex];
    const int cuIdx  = int(get_bits(words, 0, 6));
    const int idx    = int(get_bits(words, 6, 3));
    const int type   = int(get_bits(words, 9, 3));
    const int dir    = int(get_bits(words, 12, 2));
    const int ref0   = int(get_bits(words, 14, 2));
    const int ref1   = int(get_bits(words, 16, 2));
    const int flags  = int(get_bits(words, 18, 4));
    const int slot   = int(get_bits(words, 22, 1));
    const int last   = int(get_bits(words, 23, 1));
    const int ntask  = int(get_bits(words, 24, 11));

    const int expRef0 = (c.dir & 1) ? c.refIdx[0] : 0;
    const int expRef1 = (c.dir & 2) ? c.refIdx[1] : 0;
    const bool expLast = s.candIndex + 1 == e.list.size();
    char text[512];
    snprintf(text, sizeof text,
             "engine %d candidate record\n  got      cu %d idx %d type %d dir %d ref %d/%d flags %d slot %d "
             "last %d ntask %d\n  expected cu %d idx %zu type %d dir %d ref %d/%d flags %d slot %d last %d "
             "ntask %d",
             engine, cuIdx, idx, type, dir, ref0, ref1, flags, slot, last, ntask, e.cu.id, s.candIndex, c.type,
             c.dir, expRef0, expRef1, c.flags, e.slot, expLast, candidate_task_count(c));
    if (cuIdx != e.cu.id || idx != int(s.candIndex) || type != c.type || dir != c.dir || ref0 != expRef0 ||
        ref1 != expRef1 || flags != c.flags || slot != e.slot || last != int(expLast) ||
        ntask != candidate_task_count(c)) {
        fail(text);
        dump_cu(e);
        return false;
    }
    // The list is timed from the latest of the CU's acceptance, the
    // engine's last task and the previous CU's first record. The emitter
    // holds a finished list until the previous CU's tasks have been
    // issued, and a CU that waits in the request slice starts only when
    // the previous list is handed over.
    if (s.candIndex == 0) {
        const long clocks = long(cycle_ - std::max({e.acceptCycle, s.lastTaskCycle, s.lastListCycle}));
        s.lastListCycle = cycle_;
        cov_.listClocks += clocks;
        cov_.listClocksMax = std::max(cov_.listClocksMax, clocks);
        ++cov_.lists;
    }
    ++cov_.cands;
    ++cov_.type[c.type];
    if (c.flags & RF_WRONG_REF)
        ++cov_.wrongRef;
    if (c.flags & RF_NOT_STORED)
        ++cov_.notStored;
    if (c.flags & RF_ERROR)
        ++cov_.errors;
    if (++s.candIndex == e.list.size()) {
        s.candIndex = 0;
        s.cus.pop_front();
    }
    return true;
}

bool Bench::check_task(int engine, const uint32_t* words)
{
    Stream& s = stream_[engine];
    std::deque<Expected*>& all = queue_[engine];

    // skip candidates without tasks
    while (s.taskCu < all.size()) {
        const Expected& e = *all[s.taskCu];
        if (s.taskCand < e.list.size() && candidate_task_count(e.list[s.taskCand]) > 0)
            break;
        if (s.taskCand >= e.list.size()) {
            ++s.taskCu;
            s.taskCand = 0;
        } else {
            ++s.taskCand;
        }
        s.taskSb = 0;
    }
    if (s.taskCu >= all.size()) {
        fail("engine " + std::to_string(engine) + " sent a task with none expected");
        return false;
    }
    const Expected& e = *all[s.taskCu];
    const Candidate& c = e.list[s.taskCand];
    const SbMv& sb = c.sb[s.taskSb];
    const int columns = 1 << (e.cu.log2w - 2);
    const int expX = (e.cu.x - e.ctuX * 128) / 4 + int(s.taskSb) % columns;
    const int expY = (e.cu.y - e.ctuY * 128) / 4 + int(s.taskSb) / columns;
    const bool expLast = s.taskSb + 1 == c.sb.size();

    const int cuIdx = int(get_bits(words, 0, 6));
    const int idx   = int(get_bits(words, 6, 3));
    const int slot  = int(get_bits(words, 9, 1));
    const int sbx   = int(get_bits(words, 10, 5));
    const int sby   = int(get_bits(words, 15, 5));
    const int dir   = int(get_bits(words, 20, 2));
    const Mv mv0    = mv_unpack(get_bits(words, 22, 36));
    const Mv mv1    = mv_unpack(get_bits(words, 58, 36));
    const int last  = int(get_bits(words, 94, 1));

    char text[512];
    snprintf(text, sizeof text,
             "engine %d task %zu of candidate %zu (type %d)\n  got      cu %d idx %d slot %d sb (%d,%d) dir %d "
             "mv0 (%d,%d) mv1 (%d,%d) last %d\n  expected cu %d idx %zu slot %d sb (%d,%d) dir %d mv0 (%d,%d) "
             "mv1 (%d,%d) last %d",
             engine, s.taskSb, s.taskCand, c.type, cuIdx, idx, slot, sbx, sby, dir, mv0.x, mv0.y, mv1.x, mv1.y,
             last, e.cu.id, s.taskCand, e.slot, expX, expY, sb.dir, sb.mv[0].x, sb.mv[0].y, sb.mv[1].x,
             sb.mv[1].y, expLast);
    if (cuIdx != e.cu.id || idx != int(s.taskCand) || slot != e.slot || sbx != expX || sby != expY ||
        dir != sb.dir || mv0 != sb.mv[0] || mv1 != sb.mv[1] || last != int(expLast)) {
        fail(text);
        dump_cu(e);
        return false;
    }
    ++cov_.tasks;
    s.lastTaskCycle = cycle_;

    // With the task stream always ready, a candidate's tasks must leave
    // on consecutive clocks.
    if (s.taskSb == 0)
        s.firstTaskCycle = cycle_;
    if (expLast && readyPercent_ == 100 && cycle_ - s.firstTaskCycle + 1 != c.sb.size()) {
        snprintf(text, sizeof text, "engine %d candidate %zu of CU %d: %zu tasks took %llu clocks", engine,
                 s.taskCand, e.cu.id, c.sb.size(), (unsigned long long)(cycle_ - s.firstTaskCycle + 1));
        fail(text);
        dump_cu(e);
        return false;
    }
    if (expLast && readyPercent_ == 100)
        ++cov_.throughputChecked;
    if (++s.taskSb == c.sb.size()) {
        s.taskSb = 0;
        ++s.taskCand;
    }
    return true;
}

int Bench::run()
{
    std::vector<Picture*> pictures;
    Picture* banks[2] = {nullptr, nullptr};
    int bank = 0;
    int slot = 0;

    for (int ctu = 0; ctu < options_.ctus && !failed_; ++ctu) {
        // new picture in the other bank every few CTUs
        if (ctu % 4 == 0 || !banks[bank]) {
            bank ^= 1;
            pictures.push_back(new Picture(make_picture(gen_, bank, options_.focus)));
            banks[bank] = pictures.back();
            uint64_t beats[5];
            pack_picture(banks[bank]->pic, beats);
            uint32_t* words = bank ? top_->pp_bank1.data() : top_->pp_bank0.data();
            for (int k = 0; k < 5; ++k)
                put_bits(words, 64 * k, 64, beats[k]);
            top_->pp_nobwd = (top_->pp_nobwd & ~(1u << bank)) | (banks[bank]->pic.noBackwardPred ? 1u << bank : 0);
        }
        const Picture& picture = *banks[bank];
        const PicParams& pic = picture.pic;
        if (pic.sliceP)
            ++cov_.pSlices;
        if (!pic.sliceP && !pic.noBackwardPred && pic.colFromL0)
            ++cov_.raRule;

        const int ctuX = gen_.range(0, (pic.width - 1) / 128);
        const int ctuY = gen_.range(0, (pic.height - 1) / 128);
        const bool colStored = options_.focus == "colmissing" ? gen_.chance(30) : gen_.chance(90);
        if (!colStored)
            ++cov_.colMissing;

        // Stored rows and CTU status reach the engine with each CU
        // request, and the flags follow the system model's rules.
        const bool colNeeded = pic.sbtmvpEnabled || pic.affineEnabled;
        const bool listStored[2] = {gen_.chance(90), pic.numRef[1] == 0 || gen_.chance(90)};
        const bool outOfOrder = gen_.chance(8);
        const int ctx = int(colStored || !colNeeded) | int(listStored[0]) << 1 | int(listStored[1]) << 2 |
                        int(outOfOrder) << 3;

        // collocated load
        colPicture_ = &picture;
        top_->ctu_col_req_valid = 1;
        top_->ctu_col_req_slot  = slot;
        top_->ctu_col_req_bank  = bank;
        top_->ctu_col_req_x     = ctuX;
        top_->ctu_col_req_y     = ctuY;

        // CU records into the CTU store
        const int cus = (options_.focus == "small") ? gen_.range(8, 32) : gen_.range(1, 8);
        std::vector<Expected*> work;
        for (int k = 0; k < cus; ++k) {
            Expected* e = new Expected;
            e->cu        = make_cu(gen_, picture, ctuX, ctuY, k, options_.focus);
            e->slot      = slot;
            e->ctuX      = ctuX;
            e->ctuY      = ctuY;
            e->picture   = &picture;
            e->colStored = colStored;
            e->ctx       = ctx;
            e->list = derive_subblock_merge_list(pic, e->cu, ctuX, ctuY, accessor(picture, colStored));
            for (Candidate& c : e->list) {
                for (int list = 0; list < 2; ++list)
                    if ((c.dir >> list & 1) && !listStored[list])
                        c.flags |= RF_NOT_STORED;
                if (colNeeded && !colStored)
                    c.flags |= RF_NOT_STORED;
                if (outOfOrder)
                    c.flags |= RF_ERROR;
            }
            pack_cu(e->cu, ctuX, ctuY, store_[slot][k]);
            for (const Candidate& c : e->list) {
                if (!c.affine || c.flags)
                    continue;
                for (int list = 0; list < 2; ++list) {
                    if (!(c.dir & (1 << list)))
                        continue;
                    std::vector<Mv> field;
                    bool triggered = false;
                    affine_subblock_mvs(c.cpMv[list], c.sixParam, e->cu.log2w, e->cu.log2h, c.dir == 3, field,
                                        &triggered);
                    if (c.dir == 3)
                        (triggered ? cov_.fallbackBi : cov_.noFallbackBi)++;
                    else if (triggered)
                        ++cov_.fallbackUni;
                }
            }
            for (int n : {NB_B0, NB_B1, NB_B2}) {
                const Neighbour& nb = e->cu.nb[n];
                if (nb.available && nb.affine && (nb.y + (1 << nb.log2h)) % 128 == 0 &&
                    nb.y + (1 << nb.log2h) == e->cu.y)
                    ++cov_.boundary;
            }
            work.push_back(e);
        }

        // run the CTU
        size_t nextCu = 0;
        uint64_t start = cycle_;
        bool colReady = false;
        uint64_t resetAt = 0;
        if (options_.focus == "reset" && gen_.chance(50))
            resetAt = cycle_ + gen_.range(2, 3000);
        for (;;) {
            if (cycle_ - start > 400000) {
                fail("time-out in CTU " + std::to_string(ctu));
                break;
            }

            // Reset in mid-traffic: everything in flight is dropped, and
            // the CTU starts again with its collocated request on the
            // first clock after the reset.
            if (resetAt && cycle_ == resetAt) {
                top_->cu_req_valid = 0;
                top_->col_rsp_valid = 0;
                top_->ctu_col_req_valid = 0;
                top_->rst = 1;
                for (int k = 0; k < 3; ++k) {
                    tick();
                    check_reset_ports();
                }
                top_->rst = 0;
                if (failed_)
                    break;
                for (int e = 0; e < 2; ++e) {
                    stream_[e].cus.clear();
                    stream_[e].candIndex = 0;
                    stream_[e].taskCu = queue_[e].size();
                    stream_[e].taskCand = 0;
                    stream_[e].taskSb = 0;
                }
                colPending_ = -1;
                top_->ctu_col_req_valid = 1;
                nextCu = 0;
                colReady = false;
                resetAt = 0;
                ++cov_.resets;
                continue;
            }

            // collocated request accepted
            if (top_->ctu_col_req_valid && top_->ctu_col_req_ready) {
                // handled at the edge below
            }

            // collocated responder
            top_->col_req_rdy = gen_.chance(60);
            top_->col_rsp_valid = 0;
            if (colPending_ >= 0 && colDelay_ > 0) {
                --colDelay_;
            } else if (colPending_ >= 0 && gen_.chance(80)) {
                const int entry = colBeat_ / 2;
                const bool second = colBeat_ & 1;
                const int gx = colFirst_ + entry;
                const ColEntry& ce = colPicture_->grid[size_t(colRow_) * colPicture_->gridW + gx];
                uint64_t beat = 0;
                if (!second) {
                    put64(beat, 0, 1, ce.pf[0]);
                    put64(beat, 1, 1, ce.pf[1]);
                    put64(beat, 2, 36, mv_field(ce.mv[0]));
                    put64(beat, 38, 16, uint16_t(ce.pocDiff[0]));
                } else {
                    put64(beat, 0, 36, mv_field(ce.mv[1]));
                    put64(beat, 36, 16, uint16_t(ce.pocDiff[1]));
                }
                if (!ce.pf[0] && !ce.pf[1])
                    ++cov_.intraEntries;
                put_bits(top_->col_rsp.data(), 0, 64, beat);
                put_bits(top_->col_rsp.data(), 64, 1, second);
                put_bits(top_->col_rsp.data(), 65, 4, entry);
                top_->col_rsp_valid = 1;
                if (++colBeat_ == 2 * colCount_)
                    colPending_ = -1;
            }

            // CU dispatch, alternate engines
            const int engine = int(nextCu & 1);
            top_->cu_req_valid = 0;
            if (colReady && nextCu < work.size()) {
                Expected* e = work[nextCu];
                const uint32_t req = uint32_t(slot) | (uint32_t(e->cu.id) << 1) | (uint32_t(bank) << 7) |
                                     (uint32_t(ctuX) << 8) | (uint32_t(ctuY) << 12);
                top_->cu_req = (top_->cu_req & ~(0xFFFFu << (16 * engine))) | (req << (16 * engine));
                top_->cu_ctx = (top_->cu_ctx & ~(15u << (4 * engine))) | (uint32_t(e->ctx) << (4 * engine));
                top_->cu_req_valid = 1u << engine;
            }

            // output handshakes
            top_->cand_ready = (gen_.range(0, 99) < readyPercent_ ? 1 : 0) | (gen_.range(0, 99) < readyPercent_ ? 2 : 0);
            top_->task_ready = (gen_.range(0, 99) < readyPercent_ ? 1 : 0) | (gen_.range(0, 99) < readyPercent_ ? 2 : 0);
            if (readyPercent_ == 100)
                top_->col_req_rdy = 1;
            top_->eval();

            for (int e = 0; e < 2; ++e) {
                if ((top_->cand_valid >> e) & 1 && (top_->cand_ready >> e) & 1) {
                    uint32_t words[3] = {0, 0, 0};
                    for (int k = 0; k < 35; ++k)
                        put_bits(words, k, 1, get_bits(top_->cand.data(), 35 * e + k, 1));
                    if (!check_cand(e, words))
                        break;
                }
                if ((top_->task_valid >> e) & 1 && (top_->task_ready >> e) & 1) {
                    uint32_t words[3] = {0, 0, 0};
                    for (int k = 0; k < 95; ++k)
                        put_bits(words, k, 1, get_bits(top_->task_data.data(), 95 * e + k, 1));
                    if (!check_task(e, words))
                        break;
                }
            }
            if (failed_)
                break;

            // edge
            const bool colAccept = top_->ctu_col_req_valid && top_->ctu_col_req_ready;
            const bool reqAccept = top_->col_req_valid && top_->col_req_rdy;
            const uint32_t req = top_->col_req;
            const bool cuAccept = (top_->cu_req_valid & top_->cu_req_ready) != 0;
            drive_inputs();
            tick();
            for (int e = 0; e < 2; ++e) {
                put_bits(top_->jr_data.data(), 64 * e, 64, jrRam_[e]);
                jrRam_[e] = jrNext_[e];
            }

            if (colAccept)
                top_->ctu_col_req_valid = 0;
            if (reqAccept) {
                if (colPending_ >= 0) {
                    fail("collocated request while one was outstanding");
                    break;
                }
                const int reqSlot = req & 3;
                colRow_   = (req >> 2) & 0x7F;
                colFirst_ = (req >> 9) & 0x7F;
                colCount_ = (req >> 16) & 0xF;
                if (reqSlot != picture.colSlot || colCount_ < 1 || colCount_ > 9 ||
                    colFirst_ + colCount_ > picture.gridW || colRow_ >= picture.gridH ||
                    colFirst_ != ctuX * 8 || colRow_ < ctuY * 8 || colRow_ >= ctuY * 8 + 8) {
                    char text[160];
                    snprintf(text, sizeof text, "bad collocated request slot %d row %d first %d count %d",
                             reqSlot, colRow_, colFirst_, colCount_);
                    fail(text);
                    break;
                }
                colPending_ = 1;
                colBeat_    = 0;
                colDelay_   = gen_.range(0, 12);
            }
            if (cuAccept) {
                work[nextCu]->acceptCycle = cycle_;
                if (!work[nextCu]->list.empty())
                    stream_[engine].cus.push_back(work[nextCu]);
                queue_[engine].push_back(work[nextCu]);
                ++nextCu;
            }
            if (!colReady && !top_->ctu_col_req_valid && ((top_->ctu_col_ready >> slot) & 1))
                colReady = true;

            // done when every CU has been sent and both streams drained
            if (nextCu == work.size() && stream_[0].cus.empty() && stream_[1].cus.empty() &&
                !(top_->task_valid) && (top_->cu_req_ready == 3)) {
                bool tasksDone = true;
                for (int e = 0; e < 2; ++e) {
                    Stream& s = stream_[e];
                    while (s.taskCu < queue_[e].size()) {
                        const Expected& x = *queue_[e][s.taskCu];
                        if (s.taskCand >= x.list.size()) {
                            ++s.taskCu;
                            s.taskCand = 0;
                            s.taskSb = 0;
                            continue;
                        }
                        if (candidate_task_count(x.list[s.taskCand]) == 0 && s.taskSb == 0) {
                            ++s.taskCand;
                            continue;
                        }
                        break;
                    }
                    if (s.taskCu < queue_[e].size())
                        tasksDone = false;
                }
                if (tasksDone)
                    break;
            }
        }
        slot ^= 1;
    }

    printf("tb_derive seed %u focus %s: %ld candidates, %ld tasks, %llu clocks\n", options_.seed,
           options_.focus.c_str(), cov_.cands, cov_.tasks, (unsigned long long)cycle_);
    printf("  types sbtmvp %ld inheritedA %ld inheritedB %ld constructed %ld zero %ld\n", cov_.type[0], cov_.type[1],
           cov_.type[2], cov_.type[3], cov_.type[4]);
    printf("  flags: wrong reference %ld, rows not stored %ld, error %ld\n", cov_.wrongRef, cov_.notStored,
           cov_.errors);
    printf("  CTU-row boundary neighbours %ld, fallback uni %ld bi %ld, bi without fallback %ld\n", cov_.boundary,
           cov_.fallbackUni, cov_.fallbackBi, cov_.noFallbackBi);
    if (cov_.lists)
        printf("  clocks to the first record from the latest of CU accept, last task and last list: mean %ld, max %ld\n", cov_.listClocks / cov_.lists,
               cov_.listClocksMax);
    if (cov_.resets)
        printf("  resets in mid-traffic %ld\n", cov_.resets);
    if (readyPercent_ == 100)
        printf("  candidates checked for one task per clock %ld\n", cov_.throughputChecked);
    printf("  P-slice CTUs %ld, random-access CTUs with collocated_from_l0 %ld, CTUs without collocated rows "
           "%ld, intra entries sent %ld\n",
           cov_.pSlices, cov_.raRule, cov_.colMissing, cov_.intraEntries);
    if (failed_) {
        printf("FAIL tb_derive at clock %llu: %s\n", (unsigned long long)cycle_, failure_.c_str());
        return 1;
    }
    if (cov_.cands == 0 || cov_.tasks == 0) {
        printf("FAIL tb_derive: nothing was compared\n");
        return 1;
    }
    printf("PASS tb_derive\n");
    return 0;
}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int k = 1; k < argc; ++k) {
        const std::string arg = argv[k];
        if (arg == "--seed" && k + 1 < argc)
            options.seed = uint32_t(strtoul(argv[++k], nullptr, 0));
        else if (arg == "--ctus" && k + 1 < argc)
            options.ctus = atoi(argv[++k]);
        else if (arg == "--focus" && k + 1 < argc)
            options.focus = argv[++k];
        else if (arg[0] != '+') {
            fprintf(stderr, "unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
