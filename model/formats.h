// ===================================================================
// formats.h : link messages and internal records
// ===================================================================
#ifndef SBM_FORMATS_H
#define SBM_FORMATS_H

#include <cstdint>
#include <vector>

#include "motion.h"

namespace sbm {

using Beat  = uint64_t;
using Beats = std::vector<Beat>;
using Bits128 = unsigned __int128;

// ---- bit fields ---------------------------------------------------
inline uint64_t get_bits(uint64_t word, int high, int low)
{
    int width = high - low + 1;
    uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
    return (word >> low) & mask;
}

inline void put_bits(uint64_t& word, int high, int low, uint64_t value)
{
    int width = high - low + 1;
    uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
    word = (word & ~(mask << low)) | ((value & mask) << low);
}

inline int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = 1ull << (width - 1);
    value &= (sign << 1) - 1;
    return static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign);
}

// 36-bit vector field, x in [17:0] and y in [35:18]
uint64_t pack_mv(const Mv& mv);
Mv       unpack_mv(uint64_t field);

// ---- message types ------------------------------------------------
enum MessageType {
    MSG_PICTURE_START = 0x01,
    MSG_CTU_HEADER    = 0x02,
    MSG_CU_JOBS       = 0x03,
    MSG_CTU_LUMA      = 0x04,
    MSG_REF_BLOCK     = 0x05,
    MSG_REG_WRITE     = 0x07,
    MSG_REG_READ      = 0x08,
    MSG_RESULT        = 0x81,
    MSG_BLOCK_SADS    = 0x82,
    MSG_REG_DATA      = 0x83,
    MSG_FLUSH         = 0x84,
};

constexpr int kMaxFrameBeats   = 320;
constexpr int kPictureBeats    = 5;
constexpr int kCuBeatsFixed    = 15;
constexpr int kCuBeatsMax      = 35;
constexpr int kLumaFrameRows   = 16;
constexpr int kLumaFrames      = 8;
constexpr int kCtuSize         = 128;

// ---- picture start ------------------------------------------------
// noBackwardPred is left false, the POCs decide it
Beats pack_picture_start(const PicParams& pic);
bool  unpack_picture_start(const Beats& beats, PicParams& pic);

// ---- CTU header ---------------------------------------------------
struct CtuHeader {
    int pictureNumber = 0;
    int ctuX          = 0;
    int ctuY          = 0;
    int numCu         = 0;
};

Beat      pack_ctu_header(const CtuHeader& header);
CtuHeader unpack_ctu_header(Beat beat);

// ---- CU job records -----------------------------------------------
// Affine blocks follow for A0, A1, B0, B1 and B2 when the neighbour is
// available and affine.
int  cu_affine_mask(const CuJob& cu);
int  cu_record_beats(const CuJob& cu);
void pack_cu_job(const CuJob& cu, int ctuX, int ctuY, Beats& out);

// Reads one record at pos and returns its beat count, or 0 when the
// record is truncated or its geometry is illegal.
int  unpack_cu_job(const Beats& beats, size_t pos, int ctuX, int ctuY, CuJob& cu);

// ---- CTU luma -----------------------------------------------------
// samples holds 16 rows of 128, row-major
Beats pack_ctu_luma(int firstRow, const uint8_t* samples);
bool  unpack_ctu_luma(const Beats& beats, int& firstRow, uint8_t* samples);

// ---- reference blocks ---------------------------------------------
enum RefKind { REF_LUMA = 0, REF_MOTION = 1 };

struct RefBlockHeader {
    int  slot  = 0;
    int  kind  = REF_LUMA;
    int  row   = 0;
    bool first = false;
    int  poc   = 0;
};

Beat           pack_ref_header(const RefBlockHeader& header);
RefBlockHeader unpack_ref_header(Beat beat);

Beats pack_ref_luma(const RefBlockHeader& header, const uint8_t* samples, int width);
Beats pack_ref_motion(const RefBlockHeader& header, const ColEntry* entries, int count);
void  pack_col_entry(const ColEntry& entry, Beat& beat0, Beat& beat1);
ColEntry unpack_col_entry(Beat beat0, Beat beat1);

// ---- registers ----------------------------------------------------
Beat pack_reg_write(int address, uint32_t data);
Beat pack_reg_read(int address);

// REG_WRITE, REG_READ and REG_DATA share one layout
void unpack_reg_beat(Beat beat, int& address, uint32_t& data);

// ---- results ------------------------------------------------------
enum CtuStatus {
    ST_GOOD         = 0,
    ST_DROPPED      = 1,
    ST_UNKNOWN_PIC  = 2,
    ST_OUT_OF_ORDER = 3,
    ST_FLUSHED      = 4,
    ST_BAD_CU       = 5,
};

// flags in result order: wrong reference, outside window, rows not
// stored, error
enum ResultFlag {
    RF_WRONG_REF  = 1 << 0,
    RF_OUTSIDE    = 1 << 1,
    RF_NOT_STORED = 1 << 2,
    RF_ERROR      = 1 << 3,
};

struct CandidateResult {
    uint32_t sad   = 0;
    int      flags = 0;
    int      type  = CAND_ZERO;
    int      dir   = 0;
};

constexpr int kNoBestCandidate = 7;

// best and blockSads travel in BLOCK_SADS only
struct CuResult {
    int cuIndex = 0;
    std::vector<CandidateResult> candidates;
    int                   best = kNoBestCandidate;
    std::vector<uint32_t> blockSads;
};

struct CtuResult {
    int pictureNumber = 0;
    int ctuX          = 0;
    int ctuY          = 0;
    int index         = 0;
    int status        = ST_GOOD;
    std::vector<CuResult> cus;
};

uint32_t        pack_candidate_result(const CandidateResult& result);
CandidateResult unpack_candidate_result(uint32_t word);
Beats pack_result(const CtuResult& result);
bool  unpack_result(const Beats& beats, CtuResult& result);

// BLOCK_SADS repeats the RESULT's CTU beat, then each CU's best index
// and block SADs, in frames of whole CUs up to 320 beats. Unpacking
// reads the CUs of one frame and leaves the candidate lists empty.
std::vector<Beats> pack_block_sads(const CtuResult& result);
bool               unpack_block_sads(const Beats& beats, CtuResult& result);

enum FlushReason { FLUSH_CLOCK_LOST = 1, FLUSH_CRC_BURST = 2, FLUSH_CORE_RESET = 3, FLUSH_TX_RESET = 4 };

struct FlushMessage {
    int reason  = 0;
    int dropped = 0;
    int count   = 0;
};

Beat         pack_flush(const FlushMessage& flush);
FlushMessage unpack_flush(Beat beat);
Beat         pack_reg_data(int address, uint32_t data);

// ---- receive FIFO entries -----------------------------------------
enum RxKind {
    RXK_HEADER    = 0,
    RXK_BEAT      = 1,
    RXK_END       = 2,
    RXK_COUNTS    = 3,
    RXK_BAD_FRAME = 4,
    RXK_LINK_UP   = 5,
    RXK_LINK_DOWN = 6,
};

struct RxEntry {
    int      kind = RXK_BEAT;
    uint64_t data = 0;
};

struct RxHeader {
    int type     = 0;
    int length   = 0;
    int sequence = 0;
    int ctuCount = 0;
    int refCount = 0;
};

uint64_t pack_rx_header(const RxHeader& header);
RxHeader unpack_rx_header(uint64_t data);
uint64_t pack_rx_counts(int nextSequence, int ctuCount, int refCount);
void     unpack_rx_counts(uint64_t data, int& nextSequence, int& ctuCount, int& refCount);

// 67-bit entry as {kind, data}
Bits128  pack_rx_entry(const RxEntry& entry);
RxEntry  unpack_rx_entry(Bits128 bits);

// ---- candidate record ---------------------------------------------
struct CandidateRecord {
    int cuIndex  = 0;
    int index    = 0;
    int type     = 0;
    int dir      = 0;
    int refIdx[2] = {0, 0};
    int flags    = 0;
    int slot     = 0;
    bool last    = false;
    int numTasks = 0;
};

uint64_t        pack_candidate_record(const CandidateRecord& record);
CandidateRecord unpack_candidate_record(uint64_t bits);

// ---- subblock task ------------------------------------------------
struct SubblockTask {
    int  cuIndex = 0;
    int  index   = 0;
    int  slot    = 0;
    int  sbx     = 0;
    int  sby     = 0;
    int  dir     = 0;
    Mv   mv[2];
    bool last    = false;
};

Bits128      pack_task(const SubblockTask& task);
SubblockTask unpack_task(Bits128 bits);

// ---- lane result --------------------------------------------------
struct LaneResult {
    int      cuIndex = 0;
    int      index   = 0;
    int      slot    = 0;
    uint32_t sad     = 0;
    bool     outside = false;
    int      count   = 0;
};

uint64_t   pack_lane_result(const LaneResult& result);
LaneResult unpack_lane_result(uint64_t bits);

}  // namespace sbm

#endif
