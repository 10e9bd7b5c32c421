// ===================================================================
// stream.h : host.txt writer and picture streams
// ===================================================================
#ifndef SBM_GEN_STREAM_H
#define SBM_GEN_STREAM_H

#include <functional>
#include <map>
#include <string>
#include <vector>

#include "formats.h"
#include "link.h"
#include "scene.h"

namespace gen {

// Minimum training run of the trained receiver (Specification, section
// 4.4), used for every training run. At power-up the host first waits
// for the coprocessor's clocks, which the fixed wait stands in for.
constexpr long   kTrainingWords = 1152;
constexpr double kPowerUpWaitUs = 30.0;

using sbm::Beats;
using sbm::HostEvent;

// ---- host.txt writer ----------------------------------------------
// Keeps the counts of every frame and the link time (words at 80 MHz
// plus waits), so it can wait out the 250 us result bound before an
// event whose outcome would otherwise depend on timing.
class HostWriter {
public:
    void comment(const std::string& text);
    void frame(int type, const Beats& beats);
    void idle(long count);
    void train(long count);
    void wait(double us);
    void corrupt_next();
    void lose_next();
    void clock_stop(double us);
    void reset(const std::string& domain);

    // CTU completion and the slots and bank it used
    void ctu_done(int bank, int slots);

    // Waits until every finished CTU that used one of the slots or the
    // bank (slots -1 for any) is past the result bound.
    void settle(int slots, int bank);

    const std::vector<HostEvent>& events() const { return events_; }
    double now() const { return nowUs_; }

private:
    struct Finished {
        double us;
        int    bank;
        int    slots;
    };

    std::vector<HostEvent> events_;
    std::vector<Finished>  finished_;
    double nowUs_      = 0;
    int    ctuStarted_ = 0;
    int    refStarted_ = 0;
    bool   lose_       = false;
};

// ---- picture plan -------------------------------------------------
struct PlanPicture {
    PictureSetup setup;
    bool colFromL0    = false;
    int  colRefIdx    = 0;
    int  cached[2]    = {0, 0};
    int  maxCand      = 5;
    bool sixParam     = true;
    bool sbtmvp       = true;
    bool affine       = true;
};

enum Stage {
    BEFORE_HEADER = 0,
    AFTER_HEADER  = 1,
    AFTER_JOBS    = 2,
    AFTER_LUMA    = 3,  // AFTER_LUMA + j after luma frame j
};

// Returned by a hook: go on, end the picture after this CTU's frames,
// or end it at once
enum HookAction { GO_ON = 0, END_PICTURE = 1, END_NOW = 2 };
using Hook = std::function<int(int ctu, int stage)>;

struct StreamOptions {
    int        width  = 256;
    int        height = 128;
    uint64_t   seed   = 1;
    FieldStyle field;
    TrialStyle trials;
};

class Stream {
public:
    Stream(const StreamOptions& options, const std::vector<PlanPicture>& plan);

    HostWriter& writer() { return writer_; }
    int pictures() const { return static_cast<int>(plan_.size()); }
    int ctus() const { return columns_ * rows_; }
    int ctu_columns() const { return columns_; }

    // Codes picture k of the plan (its luma and field)
    void code(int k);

    // Sends PICTURE_START and the CTUs from firstCtu on. Returns false
    // when a hook ended the picture early.
    bool send_picture(int k, const Hook& hook = Hook(), bool start = true, int firstCtu = 0);

    // Reference writes of picture k into its slot. Blocks are luma rows
    // then grid rows, the first one flagged.
    std::vector<Beats> reference_blocks(int k, int slot);
    void send_blocks(const std::vector<Beats>& blocks, size_t begin, size_t end);

    // Blocks [holdFrom, holdTo) are sent after middle() runs
    void send_reference(int k, size_t holdFrom = 0, size_t holdTo = 0,
                        const std::function<void()>& middle = std::function<void()>());

    // Fixes the slot of picture k ahead of its reference write, chosen
    // by place() or given
    int  reserve(int k);
    void assign(int k, int slot);

    // Called with the block index before each block of a reference
    std::function<void(int poc, size_t block)> beforeBlock;

    // Slot that picture k goes to, chosen among the slots that no later
    // picture still needs
    int  place(int k);
    int  slot_of_poc(int poc) const { return slotOfPoc_.at(poc); }
    bool needed_later(int poc, int after) const;

    // Rewrites every slot still needed from picture k on, after a flush
    void rewrite_live(int k);

    // Every flush resets the receiver, which then sweeps its delays
    // again, so each recovery sends the minimum training run.
    void recover_training();

    sbm::PicParams params(int k) const;
    const CodedPicture& coded(int poc) const { return coded_.at(poc); }
    int slots_used(int k) const;

private:
    StreamOptions options_;
    std::vector<PlanPicture> plan_;
    Scene scene_;
    Rng   rng_;
    HostWriter writer_;
    int columns_ = 0;
    int rows_    = 0;
    std::map<int, CodedPicture> coded_;
    std::map<int, int> slotOfPoc_;
    int slotPoc_[4] = {-1000, -1000, -1000, -1000};
    int currentPoc_ = 0;
};

}  // namespace gen

#endif
