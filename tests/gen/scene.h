// ===================================================================
// scene.h : synthetic pictures, motion and coded fields
// ===================================================================
#ifndef SBM_GEN_SCENE_H
#define SBM_GEN_SCENE_H

#include <cstdint>
#include <vector>

#include "motion.h"

namespace gen {

using sbm::ColEntry;
using sbm::CuJob;
using sbm::Mv;

// ---- random numbers -----------------------------------------------
// splitmix64, so every platform draws the same sequence
struct Rng {
    uint64_t state;
    explicit Rng(uint64_t seed) : state(seed) {}
    uint64_t next();
    int  range(int low, int high);  // inclusive
    bool chance(int percent) { return range(0, 99) < percent; }
};

// ---- content and motion -------------------------------------------
// Content of picture POC p at (x, y) is the texture at 16 (x, y) minus
// the displacement D(p, x, y), in 1/16 samples. D is affine in (x, y)
// for each p, so the motion from p to q is D(q) - D(p).
struct Scene {
    uint64_t seed   = 1;
    int width       = 256;
    int height      = 128;
    int panX        = 22;
    int panY        = -9;
    int accelX      = 3;
    int accelY      = 2;
    int zoom        = 3;
    int rotate      = -2;

    Mv  displacement(int poc, int x, int y) const;
    Mv  motion(int fromPoc, int toPoc, int x, int y) const;
    int texture(int64_t u, int64_t v) const;
    std::vector<uint8_t> picture(int poc) const;
};

// ---- coded field --------------------------------------------------
struct CodedCu {
    int  x = 0, y = 0, log2w = 3, log2h = 3;
    bool inter    = false;
    bool pf[2]    = {false, false};
    int  refIdx[2] = {0, 0};
    Mv   mv[2];
    bool affine   = false;
    bool sixParam = false;
    Mv   cp[2][3];
};

struct PictureSetup {
    int  poc     = 0;
    bool intra   = false;
    bool sliceP  = false;
    int  numRef[2] = {0, 0};
    int  refPoc[2][4] = {};
};

struct FieldStyle {
    int  intraPercent  = 8;
    int  affinePercent = 35;
    int  sixPercent    = 40;
    int  biPercent     = 50;
    int  refZeroPercent = 70;
    int  splitBias     = 0;
};

struct CodedPicture {
    PictureSetup setup;
    int width  = 0;
    int height = 0;
    std::vector<uint8_t> luma;
    std::vector<CodedCu> cus;
    std::vector<int>     blockCu;     // per 4x4, -1 for none
    std::vector<Mv>      blockMv[2];  // per 4x4

    int cu_at(int x, int y) const { return blockCu[(y / 4) * (width / 4) + x / 4]; }
    Mv  mv_at(int list, int x, int y) const { return blockMv[list][(y / 4) * (width / 4) + x / 4]; }
    ColEntry col_entry(int gx, int gy) const;
};

struct Leaf {
    int x = 0, y = 0, log2w = 3, log2h = 3;
};

// Quadtree and binary splits of one CTU, clipped to the picture, z-order
std::vector<Leaf> partition_ctu(Rng& rng, int ctuX, int ctuY, int width, int height, int splitBias);

CodedPicture code_picture(const Scene& scene, const PictureSetup& setup, const FieldStyle& style, Rng& rng);

// ---- CU jobs ------------------------------------------------------
struct TrialStyle {
    int  areaPercent  = 150;
    bool worstCase    = false;
    int  worstPercent = 400;
    int  wholeCtuCus  = 0;
};

std::vector<Leaf> ctu_trials(const CodedPicture& coded, int ctuX, int ctuY, const TrialStyle& style, Rng& rng);
CuJob make_job(const CodedPicture& coded, const Leaf& leaf, int id, int ctuX, int ctuY);

}  // namespace gen

#endif
