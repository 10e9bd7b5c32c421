// ===================================================================
// system.h : transaction-level model of the coprocessor
// ===================================================================
#ifndef SBM_SYSTEM_H
#define SBM_SYSTEM_H

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "formats.h"
#include "link.h"
#include "store.h"

namespace sbm {

// ---- registers ----------------------------------------------------
enum RegisterAddress {
    REG_ID            = 0x0000,
    REG_VERSION       = 0x0004,
    REG_BUILD         = 0x0008,
    REG_BAD_RUN_LIMIT = 0x0010,
    REG_WATCHDOG      = 0x0014,
    REG_BAD_FRAMES    = 0x0020,
    REG_SEQ_GAPS      = 0x0024,
    REG_CTU_DROPPED   = 0x0028,
    REG_BLOCK_DROPPED = 0x002C,
    REG_UNKNOWN_PIC   = 0x0030,
    REG_PIC_REJECTED  = 0x0034,
    REG_FLUSH_COUNT   = 0x0040,
    REG_FLUSH_REASON  = 0x0044,
    REG_LINK_STATE    = 0x0048,
};

// Registers kept by the core, back to these values on a core reset
struct Registers {
    uint32_t badRunLimit  = 4;
    uint32_t watchdog     = 1050;
    uint32_t badFrames    = 0;
    uint32_t seqGaps      = 0;
    uint32_t ctuDropped   = 0;
    uint32_t blockDropped = 0;
    uint32_t unknownPic   = 0;
    uint32_t picRejected  = 0;
    uint32_t flushCount   = 0;
    uint32_t flushReason  = 0;
};

// Bound on the result time of a CTU after its last input word, and the
// shortest clock stop that is certain to be seen as a lost clock.
constexpr double kResultBoundUs   = 250.0;
constexpr double kMinClockStopUs  = 100.0;

// Costing rate that no build exceeds (8 lanes of 4 samples a clock at
// 105 MHz), and the delay allowed from a frame's last word to the parser
constexpr double kFastestSamplesPerUs = 8 * 4 * 105.0;
constexpr double kReceivePathUs       = 2.0;

struct OutMessage {
    int   type = 0;
    Beats beats;
};

struct SystemCounters {
    int badFrames         = 0;
    int sequenceGaps      = 0;
    int droppedCtus       = 0;
    int droppedBlocks     = 0;
    int unknownPictures   = 0;
    int rejectedPictures  = 0;
    int ignoredFrames     = 0;
    int flushes           = 0;
    int results           = 0;
    int costedCandidates  = 0;
    int flaggedCandidates = 0;
};

class SystemModel {
public:
    SystemModel();

    // BLOCK_SADS is off by default because the RTL does not send it yet
    void set_block_sads(bool enabled) { blockSads_ = enabled; }

    // False with a message for a line the model cannot decide or read
    bool run(const std::vector<HostEvent>& events, std::string& error);

    const std::vector<OutMessage>&  messages() const { return messages_; }
    const std::vector<std::string>& candidate_lines() const { return candidateLines_; }
    const SystemCounters&           counters() const { return counters_; }

private:
    struct CtuJob {
        int         index      = 0;
        int         status     = ST_GOOD;
        CtuHeader   header;
        int         bank       = -1;
        StoreSnapshot snapshot;
        int         lostSlots  = 0;  // invalidated between header and last word
        std::vector<CuJob> jobs;
        std::vector<uint8_t> luma;
        int         lumaFrames = 0;
    };

    struct RecentCtu {
        double lastWordUs = 0;
        int    bank       = -1;
        int    slots      = 0;
        double costingUs  = 0;  // lower bound from its interpolated samples
        CtuResult flushed;      // its RESULT should a flush meet it costing
        size_t firstMessage = 0, messageCount = 0;
        size_t firstLine    = 0, lineCount    = 0;
    };

    // link and parser
    bool word(Word word, std::string& error);
    bool entry(const RxEntry& entry, std::string& error);
    bool frame(std::string& error);
    void losses(const LossReport& report);
    void link_up();

    // messages
    bool picture_start(std::string& error);
    bool register_read(std::string& error);
    void register_write();
    void ctu_header();
    void cu_jobs();
    void ctu_luma();
    bool ref_block(std::string& error);

    // CTU completion
    void drop_current(int status);
    void drop_unknown(int index);
    void complete_current();
    void emit_result(const CtuResult& result);
    int  slots_used(const CtuJob& job) const;

    // errors, flushes and resets
    bool check_settled(int slots, int bank, const char* what, std::string& error);
    int  flush_costing();
    bool flush(int reason, std::string& error);
    bool reset(const std::string& domain, std::string& error);

    Registers      registers_;
    Framer         framer_;
    Deframer       deframer_;
    LossDetector   loss_;
    ReferenceStore store_;
    double         nowUs_     = 0;
    int            lineNumber_ = 0;
    bool           blockSads_  = false;

    bool           waitingTraining_ = false;
    int            badRun_          = 0;
    RxHeader       rxHeader_;
    Beats          rxBeats_;

    std::array<PicParams, 2> banks_;
    std::array<bool, 2>      bankLoaded_ = {false, false};
    std::array<bool, 2>      named_      = {false, false};
    std::array<int, 2>       lastRaster_ = {0, 0};
    int                      lastBank_   = 0;

    bool           ctuOpen_  = false;
    CtuJob         current_;
    std::deque<RecentCtu> recent_;

    std::vector<OutMessage>  messages_;
    std::vector<std::string> candidateLines_;
    SystemCounters           counters_;
};

// Reads CASE_DIR/host.txt and writes expect.txt and cands.txt to outDir
bool run_case(const std::string& caseDir, const std::string& outDir, std::string& error,
              bool blockSads = false);

}  // namespace sbm

#endif
