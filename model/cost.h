// ===================================================================
// cost.h : candidate costing and window check
// ===================================================================
#ifndef SBM_COST_H
#define SBM_COST_H

#include <cstdint>
#include <vector>

#include "motion.h"

namespace sbm {

constexpr int kWindowLeft   = 64;
constexpr int kWindowRight  = 191;
constexpr int kWindowTop    = 32;
constexpr int kWindowBottom = 159;

// Luma plane, read with both coordinates clamped into the picture
struct LumaPlane {
    const uint8_t* data   = nullptr;
    int            width  = 0;
    int            height = 0;
    int            stride = 0;

    int sample(int x, int y) const
    {
        x = x < 0 ? 0 : (x >= width ? width - 1 : x);
        y = y < 0 ? 0 : (y >= height ? height - 1 : y);
        return data[y * stride + x];
    }
};

// Bilinear sample at 1/16 from the top pair (a, b) and bottom pair (c, d)
int bilinear_sample(int a, int b, int c, int d, int fx, int fy);

// 4x4 prediction at picture position (xs, ys), raster order
void predict_subblock(const LumaPlane& ref, int xs, int ys, const Mv& mv, int out[16]);
inline int bi_average(int p0, int p1) { return (p0 + p1 + 1) >> 1; }

// The unclamped 5x5 patch of (xs, ys, mv) lies in the window of the
// CTU whose top-left sample is (ctuX0, ctuY0).
bool patch_in_window(int xs, int ys, const Mv& mv, int ctuX0, int ctuY0);

// blocks holds the SAD of each 8x8 block of the CU in raster order,
// zeroed with sad when the candidate leaves the window.
struct CandidateCost {
    uint32_t              sad     = 0;
    bool                  outside = false;
    std::vector<uint32_t> blocks;
};

// current holds the CTU's 128x128 luma. ref[X] may be null for a list
// the candidate does not use.
CandidateCost cost_candidate(const Candidate& cand, const CuJob& cu, int ctuX0, int ctuY0,
                             const uint8_t* current, const LumaPlane* ref[2]);

}  // namespace sbm

#endif
