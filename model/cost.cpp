// ===================================================================
// cost.cpp : candidate costing and window check
// ===================================================================
#include "cost.h"

#include <algorithm>
#include <cstdlib>

namespace sbm {

int bilinear_sample(int a, int b, int c, int d, int fx, int fy)
{
    int top    = (16 - fx) * a + fx * b;
    int bottom = (16 - fx) * c + fx * d;
    return ((16 - fy) * top + fy * bottom + 128) >> 8;
}

void predict_subblock(const LumaPlane& ref, int xs, int ys, const Mv& mv, int out[16])
{
    int x0 = xs + (mv.x >> 4);
    int y0 = ys + (mv.y >> 4);
    int fx = mv.x & 15;
    int fy = mv.y & 15;
    for (int j = 0; j < 4; ++j)
        for (int i = 0; i < 4; ++i)
            out[4 * j + i] = bilinear_sample(ref.sample(x0 + i, y0 + j), ref.sample(x0 + i + 1, y0 + j),
                                             ref.sample(x0 + i, y0 + j + 1),
                                             ref.sample(x0 + i + 1, y0 + j + 1), fx, fy);
}

bool patch_in_window(int xs, int ys, const Mv& mv, int ctuX0, int ctuY0)
{
    int x0 = xs + (mv.x >> 4);
    int y0 = ys + (mv.y >> 4);
    return x0 >= ctuX0 - kWindowLeft && x0 + 4 <= ctuX0 + kWindowRight &&
           y0 >= ctuY0 - kWindowTop && y0 + 4 <= ctuY0 + kWindowBottom;
}

CandidateCost cost_candidate(const Candidate& cand, const CuJob& cu, int ctuX0, int ctuY0,
                             const uint8_t* current, const LumaPlane* ref[2])
{
    CandidateCost cost;
    int columns = 1 << (cu.log2w - 2);
    int rows    = 1 << (cu.log2h - 2);
    cost.blocks.assign(columns * rows / 4, 0);
    for (int sy = 0; sy < rows; ++sy)
        for (int sx = 0; sx < columns; ++sx) {
            const SbMv& sb = cand.sb[sy * columns + sx];
            int xs = cu.x + 4 * sx;
            int ys = cu.y + 4 * sy;
            int pred[2][16];
            for (int list = 0; list < 2; ++list) {
                if (!(sb.dir >> list & 1))
                    continue;
                if (!patch_in_window(xs, ys, sb.mv[list], ctuX0, ctuY0))
                    cost.outside = true;
                predict_subblock(*ref[list], xs, ys, sb.mv[list], pred[list]);
            }
            uint32_t sad = 0;
            for (int k = 0; k < 16; ++k) {
                int p = sb.dir == 3 ? bi_average(pred[0][k], pred[1][k]) : pred[sb.dir == 2 ? 1 : 0][k];
                int c = current[(ys - ctuY0 + k / 4) * 128 + (xs - ctuX0 + k % 4)];
                sad += static_cast<uint32_t>(std::abs(p - c));
            }
            cost.sad += sad;
            cost.blocks[(sy / 2) * (columns / 2) + sx / 2] += sad;
        }
    if (cost.outside) {
        cost.sad = 0;
        std::fill(cost.blocks.begin(), cost.blocks.end(), 0u);
    }
    return cost;
}

}  // namespace sbm
