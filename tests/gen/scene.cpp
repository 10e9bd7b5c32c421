// ===================================================================
// scene.cpp : synthetic pictures, motion and coded fields
// ===================================================================
#include "scene.h"

#include <algorithm>

namespace gen {

// ---- random numbers -----------------------------------------------
uint64_t Rng::next()
{
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

int Rng::range(int low, int high)
{
    return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1));
}

static uint64_t mix(uint64_t z)
{
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int32_t clip_mv(int64_t value)
{
    return static_cast<int32_t>(std::min<int64_t>(std::max<int64_t>(value, -(1 << 17)), (1 << 17) - 1));
}

// ---- content and motion -------------------------------------------
Mv Scene::displacement(int poc, int x, int y) const
{
    int64_t p  = poc;
    int64_t dx = x - width / 2;
    int64_t dy = y - height / 2;
    Mv d;
    d.x = clip_mv(p * panX + ((p * p * accelX) >> 3) + ((p * (zoom * dx - rotate * dy)) >> 10));
    d.y = clip_mv(p * panY + ((p * p * accelY) >> 3) + ((p * (rotate * dx + zoom * dy)) >> 10));
    return d;
}

Mv Scene::motion(int fromPoc, int toPoc, int x, int y) const
{
    Mv from = displacement(fromPoc, x, y);
    Mv to   = displacement(toPoc, x, y);
    return Mv{clip_mv(static_cast<int64_t>(to.x) - from.x), clip_mv(static_cast<int64_t>(to.y) - from.y)};
}

// Value noise at three scales, bilinear between lattice points
static int noise(uint64_t seed, int64_t u, int64_t v, int shift)
{
    int64_t cell = int64_t(1) << shift;
    int64_t ix = u >> shift, iy = v >> shift;
    int64_t fx = u & (cell - 1), fy = v & (cell - 1);
    auto lattice = [&](int64_t i, int64_t j) {
        return static_cast<int64_t>(mix(seed ^ (static_cast<uint64_t>(i) * 0x9E3779B1ull) ^
                                        (static_cast<uint64_t>(j) * 0x85EBCA77C2B2AE63ull)) & 0xff);
    };
    int64_t top    = lattice(ix, iy) * (cell - fx) + lattice(ix + 1, iy) * fx;
    int64_t bottom = lattice(ix, iy + 1) * (cell - fx) + lattice(ix + 1, iy + 1) * fx;
    return static_cast<int>((top * (cell - fy) + bottom * fy) >> (2 * shift));
}

int Scene::texture(int64_t u, int64_t v) const
{
    int value = (2 * noise(seed, u, v, 8) + noise(seed + 1, u, v, 6) + noise(seed + 2, u, v, 10)) / 4;
    return std::min(255, std::max(0, 128 + (value - 128) * 3 / 2));
}

std::vector<uint8_t> Scene::picture(int poc) const
{
    std::vector<uint8_t> luma(static_cast<size_t>(width) * height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            Mv d = displacement(poc, x, y);
            luma[static_cast<size_t>(y) * width + x] =
                static_cast<uint8_t>(texture(16 * int64_t(x) - d.x, 16 * int64_t(y) - d.y));
        }
    return luma;
}

// ---- partitions ---------------------------------------------------
static int log2_of(int size)
{
    int log = 0;
    while ((1 << log) < size)
        ++log;
    return log;
}

static void split(Rng& rng, int x, int y, int w, int h, int width, int height, int bias, std::vector<Leaf>& out)
{
    if (x >= width || y >= height)
        return;
    bool fits = x + w <= width && y + h <= height;
    int  size = std::max(w, h);
    int  percent = size >= 128 ? 90 : size == 64 ? 60 : size == 32 ? 45 : size == 16 ? 30 : 0;
    bool canSplit = w > 8 || h > 8;
    bool doSplit = canSplit && (!fits || rng.chance(std::min(100, percent + bias)));
    if (!doSplit) {
        out.push_back(Leaf{x, y, log2_of(w), log2_of(h)});
        return;
    }
    bool quad = w > 8 && h > 8 && (!fits || w != h || rng.chance(70));
    if (quad) {
        split(rng, x, y, w / 2, h / 2, width, height, bias, out);
        split(rng, x + w / 2, y, w / 2, h / 2, width, height, bias, out);
        split(rng, x, y + h / 2, w / 2, h / 2, width, height, bias, out);
        split(rng, x + w / 2, y + h / 2, w / 2, h / 2, width, height, bias, out);
        return;
    }
    bool vertical = h == 8 || (w > 8 && (x + w > width || rng.chance(50)));
    if (y + h > height)
        vertical = false;
    if (vertical) {
        split(rng, x, y, w / 2, h, width, height, bias, out);
        split(rng, x + w / 2, y, w / 2, h, width, height, bias, out);
    } else {
        split(rng, x, y, w, h / 2, width, height, bias, out);
        split(rng, x, y + h / 2, w, h / 2, width, height, bias, out);
    }
}

std::vector<Leaf> partition_ctu(Rng& rng, int ctuX, int ctuY, int width, int height, int splitBias)
{
    std::vector<Leaf> leaves;
    split(rng, ctuX * 128, ctuY * 128, 128, 128, width, height, splitBias, leaves);
    return leaves;
}

// ---- coded field --------------------------------------------------
static Mv affine_at(const Mv cp[3], int w, int h, int px, int py)
{
    auto divide = [](int64_t a, int64_t b) { return a >= 0 ? (a + b / 2) / b : -((-a + b / 2) / b); };
    Mv mv;
    mv.x = clip_mv(cp[0].x + divide(int64_t(cp[1].x - cp[0].x) * px, w) + divide(int64_t(cp[2].x - cp[0].x) * py, h));
    mv.y = clip_mv(cp[0].y + divide(int64_t(cp[1].y - cp[0].y) * px, w) + divide(int64_t(cp[2].y - cp[0].y) * py, h));
    return mv;
}

ColEntry CodedPicture::col_entry(int gx, int gy) const
{
    ColEntry entry;
    int x = 16 * gx, y = 16 * gy;
    if (x >= width || y >= height)
        return entry;
    int index = cu_at(x, y);
    if (index < 0 || !cus[index].inter)
        return entry;
    const CodedCu& cu = cus[index];
    for (int list = 0; list < 2; ++list) {
        if (!cu.pf[list])
            continue;
        entry.pf[list]      = true;
        entry.mv[list]      = mv_at(list, x, y);
        entry.pocDiff[list] = setup.poc - setup.refPoc[list][cu.refIdx[list]];
    }
    return entry;
}

CodedPicture code_picture(const Scene& scene, const PictureSetup& setup, const FieldStyle& style, Rng& rng)
{
    CodedPicture coded;
    coded.setup  = setup;
    coded.width  = scene.width;
    coded.height = scene.height;
    coded.luma   = scene.picture(setup.poc);
    size_t blocks = static_cast<size_t>(scene.width / 4) * (scene.height / 4);
    coded.blockCu.assign(blocks, -1);
    coded.blockMv[0].assign(blocks, Mv());
    coded.blockMv[1].assign(blocks, Mv());

    int columns = (scene.width + 127) / 128;
    int rows    = (scene.height + 127) / 128;
    for (int ctuY = 0; ctuY < rows; ++ctuY)
        for (int ctuX = 0; ctuX < columns; ++ctuX)
            for (const Leaf& leaf : partition_ctu(rng, ctuX, ctuY, scene.width, scene.height, style.splitBias)) {
                CodedCu cu;
                cu.x = leaf.x;
                cu.y = leaf.y;
                cu.log2w = leaf.log2w;
                cu.log2h = leaf.log2h;
                int w = 1 << cu.log2w, h = 1 << cu.log2h;
                cu.inter = !setup.intra && !rng.chance(style.intraPercent);
                if (cu.inter) {
                    int dir = setup.sliceP ? 1 : (rng.chance(style.biPercent) ? 3 : rng.range(1, 2));
                    cu.affine   = std::min(w, h) >= 16 && rng.chance(style.affinePercent);
                    cu.sixParam = cu.affine && rng.chance(style.sixPercent);
                    for (int list = 0; list < 2; ++list) {
                        cu.pf[list] = dir >> list & 1;
                        if (!cu.pf[list])
                            continue;
                        int refs = setup.numRef[list];
                        cu.refIdx[list] = rng.chance(style.refZeroPercent) ? 0 : rng.range(0, refs - 1);
                        int refPoc = setup.refPoc[list][cu.refIdx[list]];
                        cu.mv[list] = scene.motion(setup.poc, refPoc, cu.x + w / 2, cu.y + h / 2);
                        cu.mv[list].x += rng.range(-1, 1);
                        cu.mv[list].y += rng.range(-1, 1);
                        Mv* cp = cu.cp[list];
                        cp[0] = scene.motion(setup.poc, refPoc, cu.x, cu.y);
                        cp[1] = scene.motion(setup.poc, refPoc, cu.x + w, cu.y);
                        cp[2] = scene.motion(setup.poc, refPoc, cu.x, cu.y + h);
                        if (cu.affine && !cu.sixParam) {
                            cp[2].x = clip_mv(cp[0].x - static_cast<int64_t>(cp[1].y - cp[0].y) * h / w);
                            cp[2].y = clip_mv(cp[0].y + static_cast<int64_t>(cp[1].x - cp[0].x) * h / w);
                        }
                    }
                }
                int index = static_cast<int>(coded.cus.size());
                coded.cus.push_back(cu);
                for (int by = cu.y; by < cu.y + h; by += 4)
                    for (int bx = cu.x; bx < cu.x + w; bx += 4) {
                        size_t block = static_cast<size_t>(by / 4) * (scene.width / 4) + bx / 4;
                        coded.blockCu[block] = index;
                        for (int list = 0; list < 2; ++list) {
                            if (!cu.pf[list])
                                continue;
                            coded.blockMv[list][block] =
                                cu.affine ? affine_at(cu.cp[list], w, h, bx - cu.x + 2, by - cu.y + 2) : cu.mv[list];
                        }
                    }
            }
    return coded;
}

// ---- CU jobs ------------------------------------------------------
std::vector<Leaf> ctu_trials(const CodedPicture& coded, int ctuX, int ctuY, const TrialStyle& style, Rng& rng)
{
    int x0 = ctuX * 128, y0 = ctuY * 128;
    int regionW = std::min(128, coded.width - x0);
    int regionH = std::min(128, coded.height - y0);
    std::vector<Leaf> trials;

    // CUs of 128x128, each over the whole CTU
    if (style.wholeCtuCus > 0 && regionW == 128 && regionH == 128) {
        trials.assign(static_cast<size_t>(style.wholeCtuCus), Leaf{x0, y0, 7, 7});
        return trials;
    }

    // Worst case: 64 CUs over four times the CTU area, in four
    // partitions of 16 CUs of 1024 samples, or over twice the area in
    // two partitions of 32 CUs of 512 samples
    if (style.worstCase && regionW == 128 && regionH == 128) {
        const int quarters[4][2] = {{5, 5}, {6, 4}, {4, 6}, {5, 5}};
        const int halves[2][2]   = {{5, 4}, {4, 5}};
        bool half   = style.worstPercent == 200;
        int  passes = half ? 2 : 4;
        for (int pass = 0; pass < passes; ++pass) {
            const int* shape = half ? halves[pass] : quarters[pass];
            int w = 1 << shape[0], h = 1 << shape[1];
            for (int y = 0; y < 128; y += h)
                for (int x = 0; x < 128; x += w)
                    trials.push_back(Leaf{x0 + x, y0 + y, shape[0], shape[1]});
        }
        return trials;
    }

    long target = static_cast<long>(style.worstCase ? style.worstPercent : style.areaPercent) * regionW * regionH / 100;
    long area = 0;
    std::vector<Leaf> pool;
    for (const CodedCu& cu : coded.cus)
        if (cu.x >= x0 && cu.x < x0 + 128 && cu.y >= y0 && cu.y < y0 + 128)
            pool.push_back(Leaf{cu.x, cu.y, cu.log2w, cu.log2h});
    for (int pass = 0; pass < 8 && area < target && trials.size() < 64; ++pass) {
        if (pass > 0)
            pool = partition_ctu(rng, ctuX, ctuY, coded.width, coded.height, pass * 10);
        for (const Leaf& leaf : pool) {
            if (area >= target || trials.size() >= 64)
                break;
            trials.push_back(leaf);
            area += 1L << (leaf.log2w + leaf.log2h);
        }
    }
    return trials;
}

static int zorder(int x4, int y4)
{
    int z = 0;
    for (int bit = 0; bit < 5; ++bit)
        z |= ((x4 >> bit & 1) << (2 * bit)) | ((y4 >> bit & 1) << (2 * bit + 1));
    return z;
}

// A neighbour is available when it is inside the picture, inter, and
// coded before the CU: in an earlier CTU, or earlier in z-order in the
// same CTU and outside the CU.
CuJob make_job(const CodedPicture& coded, const Leaf& leaf, int id, int ctuX, int ctuY)
{
    CuJob job;
    job.id    = id;
    job.x     = leaf.x;
    job.y     = leaf.y;
    job.log2w = leaf.log2w;
    job.log2h = leaf.log2h;
    int w = 1 << leaf.log2w, h = 1 << leaf.log2h;
    const int positions[sbm::NB_COUNT][2] = {
        {leaf.x - 1, leaf.y + h},     {leaf.x - 1, leaf.y + h - 1}, {leaf.x - 1, leaf.y},
        {leaf.x + w, leaf.y - 1},     {leaf.x + w - 1, leaf.y - 1}, {leaf.x - 1, leaf.y - 1},
        {leaf.x, leaf.y - 1},
    };
    int columns = (coded.width + 127) / 128;
    int current = ctuY * columns + ctuX;

    for (int n = 0; n < sbm::NB_COUNT; ++n) {
        int px = positions[n][0], py = positions[n][1];
        if (px < 0 || py < 0 || px >= coded.width || py >= coded.height)
            continue;
        int ctu = (py >> 7) * columns + (px >> 7);
        bool before = ctu < current;
        if (ctu == current) {
            bool inside = px >= leaf.x && px < leaf.x + w && py >= leaf.y && py < leaf.y + h;
            before = !inside && zorder((px & 127) >> 2, (py & 127) >> 2) < zorder((leaf.x & 127) >> 2, (leaf.y & 127) >> 2);
        }
        int index = coded.cu_at(px, py);
        if (!before || index < 0 || !coded.cus[index].inter)
            continue;

        const CodedCu& cu = coded.cus[index];
        sbm::Neighbour& nb = job.nb[n];
        nb.available = true;
        nb.affine    = cu.affine;
        nb.sixParam  = cu.sixParam;
        nb.x         = cu.x;
        nb.y         = cu.y;
        nb.log2w     = cu.log2w;
        nb.log2h     = cu.log2h;
        int cw = 1 << cu.log2w, ch = 1 << cu.log2h;
        bool rowAbove = cu.y + ch == ctuY * 128;
        for (int list = 0; list < 2; ++list) {
            if (!cu.pf[list])
                continue;
            nb.predFlag[list] = true;
            nb.refIdx[list]   = cu.refIdx[list];
            nb.mv[list]       = coded.mv_at(list, px, py);
            if (!cu.affine)
                continue;
            if (rowAbove) {
                nb.cpMv[list][0] = coded.mv_at(list, cu.x, cu.y + ch - 4);
                nb.cpMv[list][1] = coded.mv_at(list, cu.x + cw - 4, cu.y + ch - 4);
            } else {
                for (int point = 0; point < 3; ++point)
                    nb.cpMv[list][point] = cu.cp[list][point];
            }
        }
    }
    return job;
}

}  // namespace gen
