// ===================================================================
// formats.cpp : link messages and internal records
// ===================================================================
#include "formats.h"

namespace sbm {

// ---- vectors ------------------------------------------------------
uint64_t pack_mv(const Mv& mv)
{
    uint64_t field = 0;
    put_bits(field, 17, 0, static_cast<uint64_t>(mv.x));
    put_bits(field, 35, 18, static_cast<uint64_t>(mv.y));
    return field;
}

Mv unpack_mv(uint64_t field)
{
    Mv mv;
    mv.x = static_cast<int32_t>(sign_extend(get_bits(field, 17, 0), 18));
    mv.y = static_cast<int32_t>(sign_extend(get_bits(field, 35, 18), 18));
    return mv;
}

// ---- picture start ------------------------------------------------
Beats pack_picture_start(const PicParams& pic)
{
    Beats beats(kPictureBeats, 0);
    Beat& b0 = beats[0];
    put_bits(b0, 0, 0, pic.bank);
    put_bits(b0, 8, 1, pic.pictureNumber);
    put_bits(b0, 24, 9, static_cast<uint64_t>(pic.poc));
    put_bits(b0, 25, 25, pic.sliceP);
    put_bits(b0, 28, 26, pic.numRef[0]);
    put_bits(b0, 31, 29, pic.numRef[1]);
    put_bits(b0, 32, 32, pic.colFromL0);
    put_bits(b0, 34, 33, pic.colRefIdx);
    put_bits(b0, 36, 35, pic.cachedRefIdx[0]);
    put_bits(b0, 38, 37, pic.cachedRefIdx[1]);
    put_bits(b0, 39, 39, pic.sbtmvpEnabled);
    put_bits(b0, 40, 40, pic.affineEnabled);
    put_bits(b0, 41, 41, pic.sixParamEnabled);
    put_bits(b0, 44, 42, pic.maxNumSubblockMergeCand);
    put_bits(beats[1], 11, 0, pic.width);
    put_bits(beats[1], 23, 12, pic.height);
    for (int k = 0; k < 4; ++k) {
        put_bits(beats[2], 16 * k + 15, 16 * k, static_cast<uint64_t>(pic.refPoc[0][k]));
        put_bits(beats[3], 16 * k + 15, 16 * k, static_cast<uint64_t>(pic.refPoc[1][k]));
        put_bits(beats[4], 2 * k + 1, 2 * k, pic.refSlot[0][k]);
        put_bits(beats[4], 2 * k + 9, 2 * k + 8, pic.refSlot[1][k]);
    }
    return beats;
}

bool unpack_picture_start(const Beats& beats, PicParams& pic)
{
    if (beats.size() != kPictureBeats)
        return false;
    Beat b0 = beats[0];
    pic = PicParams();
    pic.bank            = static_cast<int>(get_bits(b0, 0, 0));
    pic.pictureNumber   = static_cast<int>(get_bits(b0, 8, 1));
    pic.poc             = static_cast<int>(sign_extend(get_bits(b0, 24, 9), 16));
    pic.sliceP          = get_bits(b0, 25, 25);
    pic.numRef[0]       = static_cast<int>(get_bits(b0, 28, 26));
    pic.numRef[1]       = static_cast<int>(get_bits(b0, 31, 29));
    pic.colFromL0       = get_bits(b0, 32, 32);
    pic.colRefIdx       = static_cast<int>(get_bits(b0, 34, 33));
    pic.cachedRefIdx[0] = static_cast<int>(get_bits(b0, 36, 35));
    pic.cachedRefIdx[1] = static_cast<int>(get_bits(b0, 38, 37));
    pic.sbtmvpEnabled   = get_bits(b0, 39, 39);
    pic.affineEnabled   = get_bits(b0, 40, 40);
    pic.sixParamEnabled = get_bits(b0, 41, 41);
    pic.maxNumSubblockMergeCand = static_cast<int>(get_bits(b0, 44, 42));
    pic.width           = static_cast<int>(get_bits(beats[1], 11, 0));
    pic.height          = static_cast<int>(get_bits(beats[1], 23, 12));
    for (int k = 0; k < 4; ++k) {
        pic.refPoc[0][k]  = static_cast<int>(sign_extend(get_bits(beats[2], 16 * k + 15, 16 * k), 16));
        pic.refPoc[1][k]  = static_cast<int>(sign_extend(get_bits(beats[3], 16 * k + 15, 16 * k), 16));
        pic.refSlot[0][k] = static_cast<int>(get_bits(beats[4], 2 * k + 1, 2 * k));
        pic.refSlot[1][k] = static_cast<int>(get_bits(beats[4], 2 * k + 9, 2 * k + 8));
    }
    return true;
}

// ---- CTU header ---------------------------------------------------
Beat pack_ctu_header(const CtuHeader& header)
{
    Beat beat = 0;
    put_bits(beat, 7, 0, header.pictureNumber);
    put_bits(beat, 11, 8, header.ctuX);
    put_bits(beat, 15, 12, header.ctuY);
    put_bits(beat, 22, 16, header.numCu);
    return beat;
}

CtuHeader unpack_ctu_header(Beat beat)
{
    CtuHeader header;
    header.pictureNumber = static_cast<int>(get_bits(beat, 7, 0));
    header.ctuX          = static_cast<int>(get_bits(beat, 11, 8));
    header.ctuY          = static_cast<int>(get_bits(beat, 15, 12));
    header.numCu         = static_cast<int>(get_bits(beat, 22, 16));
    return header;
}

// ---- CU job records -----------------------------------------------
static const int kAffineNeighbours[5] = {NB_A0, NB_A1, NB_B0, NB_B1, NB_B2};

int cu_affine_mask(const CuJob& cu)
{
    int mask = 0;
    for (int k = 0; k < 5; ++k) {
        const Neighbour& nb = cu.nb[kAffineNeighbours[k]];
        if (nb.available && nb.affine)
            mask |= 1 << k;
    }
    return mask;
}

int cu_record_beats(const CuJob& cu)
{
    return kCuBeatsFixed + 4 * __builtin_popcount(cu_affine_mask(cu));
}

static uint64_t component(const Mv& mv, int axis)
{
    return static_cast<uint64_t>(axis ? mv.y : mv.x);
}

void pack_cu_job(const CuJob& cu, int ctuX, int ctuY, Beats& out)
{
    int mask = cu_affine_mask(cu);
    Beat head = 0;
    put_bits(head, 5, 0, cu.id);
    put_bits(head, 10, 6, (cu.x - ctuX * kCtuSize) >> 2);
    put_bits(head, 15, 11, (cu.y - ctuY * kCtuSize) >> 2);
    put_bits(head, 18, 16, cu.log2w);
    put_bits(head, 21, 19, cu.log2h);
    put_bits(head, 26, 22, mask);
    out.push_back(head);

    for (int n = 0; n < NB_COUNT; ++n) {
        const Neighbour& nb = cu.nb[n];
        Beat a = 0;
        Beat b = 0;
        if (nb.available) {
            put_bits(a, 0, 0, 1);
            put_bits(a, 1, 1, nb.predFlag[0]);
            put_bits(a, 2, 2, nb.predFlag[1]);
            put_bits(a, 4, 3, nb.refIdx[0]);
            put_bits(a, 6, 5, nb.refIdx[1]);
            put_bits(a, 7, 7, nb.affine);
            put_bits(a, 8, 8, nb.sixParam);
            put_bits(a, 44, 9, pack_mv(nb.mv[0]));
            put_bits(b, 35, 0, pack_mv(nb.mv[1]));
            put_bits(b, 46, 36, nb.x);
            put_bits(b, 57, 47, nb.y);
            put_bits(b, 60, 58, nb.log2w);
            put_bits(b, 63, 61, nb.log2h);
        }
        out.push_back(a);
        out.push_back(b);
    }

    for (int k = 0; k < 5; ++k) {
        if (!(mask >> k & 1))
            continue;
        const Neighbour& nb = cu.nb[kAffineNeighbours[k]];
        for (int list = 0; list < 2; ++list) {
            // six components per list, three per beat
            uint64_t parts[6];
            for (int i = 0; i < 6; ++i)
                parts[i] = component(nb.cpMv[list][i / 2], i & 1);
            for (int half = 0; half < 2; ++half) {
                Beat beat = 0;
                for (int j = 0; j < 3; ++j)
                    put_bits(beat, 18 * j + 17, 18 * j, parts[3 * half + j]);
                out.push_back(beat);
            }
        }
    }
}

int unpack_cu_job(const Beats& beats, size_t pos, int ctuX, int ctuY, CuJob& cu)
{
    if (pos + kCuBeatsFixed > beats.size())
        return 0;
    Beat head = beats[pos];
    cu = CuJob();
    cu.id    = static_cast<int>(get_bits(head, 5, 0));
    int x4   = static_cast<int>(get_bits(head, 10, 6));
    int y4   = static_cast<int>(get_bits(head, 15, 11));
    cu.log2w = static_cast<int>(get_bits(head, 18, 16));
    cu.log2h = static_cast<int>(get_bits(head, 21, 19));
    int mask = static_cast<int>(get_bits(head, 26, 22));
    if (cu.log2w < 3 || cu.log2w > 7 || cu.log2h < 3 || cu.log2h > 7)
        return 0;
    if (4 * x4 + (1 << cu.log2w) > kCtuSize || 4 * y4 + (1 << cu.log2h) > kCtuSize)
        return 0;
    cu.x = ctuX * kCtuSize + 4 * x4;
    cu.y = ctuY * kCtuSize + 4 * y4;

    for (int n = 0; n < NB_COUNT; ++n) {
        Beat a = beats[pos + 1 + 2 * n];
        Beat b = beats[pos + 2 + 2 * n];
        Neighbour& nb = cu.nb[n];
        nb.available   = get_bits(a, 0, 0);
        nb.predFlag[0] = get_bits(a, 1, 1);
        nb.predFlag[1] = get_bits(a, 2, 2);
        nb.refIdx[0]   = static_cast<int>(get_bits(a, 4, 3));
        nb.refIdx[1]   = static_cast<int>(get_bits(a, 6, 5));
        nb.affine      = get_bits(a, 7, 7);
        nb.sixParam    = get_bits(a, 8, 8);
        nb.mv[0]       = unpack_mv(get_bits(a, 44, 9));
        nb.mv[1]       = unpack_mv(get_bits(b, 35, 0));
        nb.x           = static_cast<int>(get_bits(b, 46, 36));
        nb.y           = static_cast<int>(get_bits(b, 57, 47));
        nb.log2w       = static_cast<int>(get_bits(b, 60, 58));
        nb.log2h       = static_cast<int>(get_bits(b, 63, 61));
    }

    size_t next = pos + kCuBeatsFixed;
    for (int k = 0; k < 5; ++k) {
        if (!(mask >> k & 1))
            continue;
        if (next + 4 > beats.size())
            return 0;
        Neighbour& nb = cu.nb[kAffineNeighbours[k]];
        for (int list = 0; list < 2; ++list) {
            int32_t parts[6];
            for (int half = 0; half < 2; ++half)
                for (int j = 0; j < 3; ++j)
                    parts[3 * half + j] = static_cast<int32_t>(
                        sign_extend(get_bits(beats[next + 2 * list + half], 18 * j + 17, 18 * j), 18));
            for (int point = 0; point < 3; ++point) {
                nb.cpMv[list][point].x = parts[2 * point];
                nb.cpMv[list][point].y = parts[2 * point + 1];
            }
        }
        next += 4;
    }
    return static_cast<int>(next - pos);
}

// ---- CTU luma -----------------------------------------------------
Beats pack_ctu_luma(int firstRow, const uint8_t* samples)
{
    Beats beats;
    beats.reserve(1 + kLumaFrameRows * kCtuSize / 8);
    beats.push_back(static_cast<Beat>(firstRow & 0x7f));
    for (int i = 0; i < kLumaFrameRows * kCtuSize; i += 8) {
        Beat beat = 0;
        for (int j = 0; j < 8; ++j)
            beat |= static_cast<Beat>(samples[i + j]) << (8 * j);
        beats.push_back(beat);
    }
    return beats;
}

bool unpack_ctu_luma(const Beats& beats, int& firstRow, uint8_t* samples)
{
    if (beats.size() != 1 + kLumaFrameRows * kCtuSize / 8)
        return false;
    firstRow = static_cast<int>(get_bits(beats[0], 6, 0));
    for (size_t i = 1; i < beats.size(); ++i)
        for (int j = 0; j < 8; ++j)
            samples[8 * (i - 1) + j] = static_cast<uint8_t>(beats[i] >> (8 * j));
    return true;
}

// ---- reference blocks ---------------------------------------------
Beat pack_ref_header(const RefBlockHeader& header)
{
    Beat beat = 0;
    put_bits(beat, 1, 0, header.slot);
    put_bits(beat, 2, 2, header.kind);
    put_bits(beat, 13, 3, header.row);
    put_bits(beat, 14, 14, header.first);
    put_bits(beat, 30, 15, static_cast<uint64_t>(header.poc));
    return beat;
}

RefBlockHeader unpack_ref_header(Beat beat)
{
    RefBlockHeader header;
    header.slot  = static_cast<int>(get_bits(beat, 1, 0));
    header.kind  = static_cast<int>(get_bits(beat, 2, 2));
    header.row   = static_cast<int>(get_bits(beat, 13, 3));
    header.first = get_bits(beat, 14, 14);
    header.poc   = static_cast<int>(sign_extend(get_bits(beat, 30, 15), 16));
    return header;
}

Beats pack_ref_luma(const RefBlockHeader& header, const uint8_t* samples, int width)
{
    Beats beats;
    beats.push_back(pack_ref_header(header));
    for (int i = 0; i < width; i += 8) {
        Beat beat = 0;
        for (int j = 0; j < 8; ++j)
            beat |= static_cast<Beat>(samples[i + j]) << (8 * j);
        beats.push_back(beat);
    }
    return beats;
}

void pack_col_entry(const ColEntry& entry, Beat& beat0, Beat& beat1)
{
    beat0 = 0;
    beat1 = 0;
    put_bits(beat0, 0, 0, entry.pf[0]);
    put_bits(beat0, 1, 1, entry.pf[1]);
    put_bits(beat0, 37, 2, pack_mv(entry.mv[0]));
    put_bits(beat0, 53, 38, static_cast<uint64_t>(entry.pocDiff[0]));
    put_bits(beat1, 35, 0, pack_mv(entry.mv[1]));
    put_bits(beat1, 51, 36, static_cast<uint64_t>(entry.pocDiff[1]));
}

ColEntry unpack_col_entry(Beat beat0, Beat beat1)
{
    ColEntry entry;
    entry.pf[0]      = get_bits(beat0, 0, 0);
    entry.pf[1]      = get_bits(beat0, 1, 1);
    entry.mv[0]      = unpack_mv(get_bits(beat0, 37, 2));
    entry.pocDiff[0] = static_cast<int>(sign_extend(get_bits(beat0, 53, 38), 16));
    entry.mv[1]      = unpack_mv(get_bits(beat1, 35, 0));
    entry.pocDiff[1] = static_cast<int>(sign_extend(get_bits(beat1, 51, 36), 16));
    return entry;
}

Beats pack_ref_motion(const RefBlockHeader& header, const ColEntry* entries, int count)
{
    Beats beats;
    beats.push_back(pack_ref_header(header));
    for (int i = 0; i < count; ++i) {
        Beat beat0, beat1;
        pack_col_entry(entries[i], beat0, beat1);
        beats.push_back(beat0);
        beats.push_back(beat1);
    }
    return beats;
}

// ---- registers ----------------------------------------------------
Beat pack_reg_write(int address, uint32_t data)
{
    Beat beat = 0;
    put_bits(beat, 15, 0, address);
    put_bits(beat, 47, 16, data);
    return beat;
}

Beat pack_reg_read(int address)
{
    Beat beat = 0;
    put_bits(beat, 15, 0, address);
    return beat;
}

Beat pack_reg_data(int address, uint32_t data)
{
    return pack_reg_write(address, data);
}

void unpack_reg_beat(Beat beat, int& address, uint32_t& data)
{
    address = static_cast<int>(get_bits(beat, 15, 0));
    data    = static_cast<uint32_t>(get_bits(beat, 47, 16));
}

// ---- results ------------------------------------------------------
uint32_t pack_candidate_result(const CandidateResult& result)
{
    uint64_t word = 0;
    put_bits(word, 22, 0, result.flags ? 0 : result.sad);
    put_bits(word, 26, 23, result.flags);
    put_bits(word, 29, 27, result.type);
    put_bits(word, 31, 30, result.dir);
    return static_cast<uint32_t>(word);
}

CandidateResult unpack_candidate_result(uint32_t word)
{
    CandidateResult result;
    result.sad   = static_cast<uint32_t>(get_bits(word, 22, 0));
    result.flags = static_cast<int>(get_bits(word, 26, 23));
    result.type  = static_cast<int>(get_bits(word, 29, 27));
    result.dir   = static_cast<int>(get_bits(word, 31, 30));
    return result;
}

static Beat pack_ctu_beat(const CtuResult& result)
{
    Beat head = 0;
    put_bits(head, 7, 0, result.pictureNumber);
    put_bits(head, 11, 8, result.ctuX);
    put_bits(head, 15, 12, result.ctuY);
    put_bits(head, 22, 16, result.cus.size());
    put_bits(head, 30, 23, result.index);
    put_bits(head, 34, 31, result.status);
    return head;
}

// Returns the number of CUs that the beat announces
static int unpack_ctu_beat(Beat head, CtuResult& result)
{
    result = CtuResult();
    result.pictureNumber = static_cast<int>(get_bits(head, 7, 0));
    result.ctuX          = static_cast<int>(get_bits(head, 11, 8));
    result.ctuY          = static_cast<int>(get_bits(head, 15, 12));
    result.index         = static_cast<int>(get_bits(head, 30, 23));
    result.status        = static_cast<int>(get_bits(head, 34, 31));
    return static_cast<int>(get_bits(head, 22, 16));
}

Beats pack_result(const CtuResult& result)
{
    Beats beats;
    beats.push_back(pack_ctu_beat(result));
    for (const CuResult& cu : result.cus) {
        Beat cuBeat = 0;
        put_bits(cuBeat, 5, 0, cu.cuIndex);
        put_bits(cuBeat, 8, 6, cu.candidates.size());
        beats.push_back(cuBeat);
        for (int pair = 0; pair < 3; ++pair) {
            Beat beat = 0;
            for (int half = 0; half < 2; ++half) {
                size_t k = 2 * pair + half;
                if (k < cu.candidates.size())
                    put_bits(beat, 32 * half + 31, 32 * half, pack_candidate_result(cu.candidates[k]));
            }
            beats.push_back(beat);
        }
    }
    return beats;
}

bool unpack_result(const Beats& beats, CtuResult& result)
{
    if (beats.empty())
        return false;
    int count = unpack_ctu_beat(beats[0], result);
    if (beats.size() != static_cast<size_t>(1 + 4 * count))
        return false;
    for (int i = 0; i < count; ++i) {
        CuResult cu;
        Beat cuBeat = beats[1 + 4 * i];
        cu.cuIndex = static_cast<int>(get_bits(cuBeat, 5, 0));
        int candidates = static_cast<int>(get_bits(cuBeat, 8, 6));
        if (candidates > 6)
            return false;
        for (int k = 0; k < candidates; ++k) {
            Beat beat = beats[2 + 4 * i + k / 2];
            cu.candidates.push_back(unpack_candidate_result(
                static_cast<uint32_t>(get_bits(beat, 32 * (k & 1) + 31, 32 * (k & 1)))));
        }
        result.cus.push_back(cu);
    }
    return true;
}

std::vector<Beats> pack_block_sads(const CtuResult& result)
{
    Beat head = pack_ctu_beat(result);
    std::vector<Beats> frames(1, Beats{head});
    for (const CuResult& cu : result.cus) {
        Beats group;
        Beat cuBeat = 0;
        put_bits(cuBeat, 5, 0, cu.cuIndex);
        put_bits(cuBeat, 8, 6, cu.best);
        put_bits(cuBeat, 17, 9, cu.blockSads.size());
        group.push_back(cuBeat);
        for (size_t k = 0; k < cu.blockSads.size(); ++k) {
            int low = 16 * (k % 4);
            if (low == 0)
                group.push_back(0);
            put_bits(group.back(), low + 15, low, cu.blockSads[k]);
        }

        // whole CUs only, a new frame when this one would pass 320 beats
        if (frames.back().size() + group.size() > static_cast<size_t>(kMaxFrameBeats))
            frames.push_back(Beats{head});
        frames.back().insert(frames.back().end(), group.begin(), group.end());
    }
    return frames;
}

bool unpack_block_sads(const Beats& beats, CtuResult& result)
{
    if (beats.empty())
        return false;
    unpack_ctu_beat(beats[0], result);
    size_t pos = 1;
    while (pos < beats.size()) {
        CuResult cu;
        Beat cuBeat = beats[pos++];
        cu.cuIndex = static_cast<int>(get_bits(cuBeat, 5, 0));
        cu.best    = static_cast<int>(get_bits(cuBeat, 8, 6));
        size_t blocks = static_cast<size_t>(get_bits(cuBeat, 17, 9));
        if ((cu.best == kNoBestCandidate) != (blocks == 0) || pos + (blocks + 3) / 4 > beats.size())
            return false;
        for (size_t k = 0; k < blocks; ++k) {
            int low = 16 * (k % 4);
            cu.blockSads.push_back(static_cast<uint32_t>(get_bits(beats[pos + k / 4], low + 15, low)));
        }
        pos += (blocks + 3) / 4;
        result.cus.push_back(cu);
    }
    return true;
}

Beat pack_flush(const FlushMessage& flush)
{
    Beat beat = 0;
    put_bits(beat, 3, 0, flush.reason);
    put_bits(beat, 11, 4, flush.dropped);
    put_bits(beat, 19, 12, flush.count);
    return beat;
}

FlushMessage unpack_flush(Beat beat)
{
    FlushMessage flush;
    flush.reason  = static_cast<int>(get_bits(beat, 3, 0));
    flush.dropped = static_cast<int>(get_bits(beat, 11, 4));
    flush.count   = static_cast<int>(get_bits(beat, 19, 12));
    return flush;
}

// ---- receive FIFO entries -----------------------------------------
uint64_t pack_rx_header(const RxHeader& header)
{
    uint64_t data = 0;
    put_bits(data, 7, 0, header.type);
    put_bits(data, 16, 8, header.length);
    put_bits(data, 23, 17, header.sequence);
    put_bits(data, 31, 24, header.ctuCount);
    put_bits(data, 39, 32, header.refCount);
    return data;
}

RxHeader unpack_rx_header(uint64_t data)
{
    RxHeader header;
    header.type     = static_cast<int>(get_bits(data, 7, 0));
    header.length   = static_cast<int>(get_bits(data, 16, 8));
    header.sequence = static_cast<int>(get_bits(data, 23, 17));
    header.ctuCount = static_cast<int>(get_bits(data, 31, 24));
    header.refCount = static_cast<int>(get_bits(data, 39, 32));
    return header;
}

uint64_t pack_rx_counts(int nextSequence, int ctuCount, int refCount)
{
    uint64_t data = 0;
    put_bits(data, 6, 0, nextSequence);
    put_bits(data, 15, 8, ctuCount);
    put_bits(data, 23, 16, refCount);
    return data;
}

void unpack_rx_counts(uint64_t data, int& nextSequence, int& ctuCount, int& refCount)
{
    nextSequence = static_cast<int>(get_bits(data, 6, 0));
    ctuCount     = static_cast<int>(get_bits(data, 15, 8));
    refCount     = static_cast<int>(get_bits(data, 23, 16));
}

Bits128 pack_rx_entry(const RxEntry& entry)
{
    return (static_cast<Bits128>(entry.kind & 7) << 64) | entry.data;
}

RxEntry unpack_rx_entry(Bits128 bits)
{
    RxEntry entry;
    entry.kind = static_cast<int>((bits >> 64) & 7);
    entry.data = static_cast<uint64_t>(bits);
    return entry;
}

// ---- candidate record ---------------------------------------------
uint64_t pack_candidate_record(const CandidateRecord& record)
{
    uint64_t bits = 0;
    put_bits(bits, 5, 0, record.cuIndex);
    put_bits(bits, 8, 6, record.index);
    put_bits(bits, 11, 9, record.type);
    put_bits(bits, 13, 12, record.dir);
    put_bits(bits, 15, 14, record.refIdx[0]);
    put_bits(bits, 17, 16, record.refIdx[1]);
    put_bits(bits, 21, 18, record.flags);
    put_bits(bits, 22, 22, record.slot);
    put_bits(bits, 23, 23, record.last);
    put_bits(bits, 34, 24, record.numTasks);
    return bits;
}

CandidateRecord unpack_candidate_record(uint64_t bits)
{
    CandidateRecord record;
    record.cuIndex   = static_cast<int>(get_bits(bits, 5, 0));
    record.index     = static_cast<int>(get_bits(bits, 8, 6));
    record.type      = static_cast<int>(get_bits(bits, 11, 9));
    record.dir       = static_cast<int>(get_bits(bits, 13, 12));
    record.refIdx[0] = static_cast<int>(get_bits(bits, 15, 14));
    record.refIdx[1] = static_cast<int>(get_bits(bits, 17, 16));
    record.flags     = static_cast<int>(get_bits(bits, 21, 18));
    record.slot      = static_cast<int>(get_bits(bits, 22, 22));
    record.last      = get_bits(bits, 23, 23);
    record.numTasks  = static_cast<int>(get_bits(bits, 34, 24));
    return record;
}

// ---- subblock task ------------------------------------------------
// The task is 95 bits wide, so the vectors straddle the two halves.
Bits128 pack_task(const SubblockTask& task)
{
    uint64_t low = 0;
    put_bits(low, 5, 0, task.cuIndex);
    put_bits(low, 8, 6, task.index);
    put_bits(low, 9, 9, task.slot);
    put_bits(low, 14, 10, task.sbx);
    put_bits(low, 19, 15, task.sby);
    put_bits(low, 21, 20, task.dir);
    Bits128 bits = low;
    bits |= static_cast<Bits128>(pack_mv(task.mv[0])) << 22;
    bits |= static_cast<Bits128>(pack_mv(task.mv[1])) << 58;
    bits |= static_cast<Bits128>(task.last ? 1 : 0) << 94;
    return bits;
}

SubblockTask unpack_task(Bits128 bits)
{
    uint64_t low = static_cast<uint64_t>(bits);
    SubblockTask task;
    task.cuIndex = static_cast<int>(get_bits(low, 5, 0));
    task.index   = static_cast<int>(get_bits(low, 8, 6));
    task.slot    = static_cast<int>(get_bits(low, 9, 9));
    task.sbx     = static_cast<int>(get_bits(low, 14, 10));
    task.sby     = static_cast<int>(get_bits(low, 19, 15));
    task.dir     = static_cast<int>(get_bits(low, 21, 20));
    task.mv[0]   = unpack_mv(static_cast<uint64_t>(bits >> 22) & ((1ull << 36) - 1));
    task.mv[1]   = unpack_mv(static_cast<uint64_t>(bits >> 58) & ((1ull << 36) - 1));
    task.last    = (bits >> 94) & 1;
    return task;
}

// ---- lane result --------------------------------------------------
uint64_t pack_lane_result(const LaneResult& result)
{
    uint64_t bits = 0;
    put_bits(bits, 5, 0, result.cuIndex);
    put_bits(bits, 8, 6, result.index);
    put_bits(bits, 9, 9, result.slot);
    put_bits(bits, 32, 10, result.sad);
    put_bits(bits, 33, 33, result.outside);
    put_bits(bits, 44, 34, result.count);
    return bits;
}

LaneResult unpack_lane_result(uint64_t bits)
{
    LaneResult result;
    result.cuIndex = static_cast<int>(get_bits(bits, 5, 0));
    result.index   = static_cast<int>(get_bits(bits, 8, 6));
    result.slot    = static_cast<int>(get_bits(bits, 9, 9));
    result.sad     = static_cast<uint32_t>(get_bits(bits, 32, 10));
    result.outside = get_bits(bits, 33, 33);
    result.count   = static_cast<int>(get_bits(bits, 44, 34));
    return result;
}

}  // namespace sbm
