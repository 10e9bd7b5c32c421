// ===================================================================
// stream.cpp : host.txt writer and picture streams
// ===================================================================
#include "stream.h"

#include <algorithm>
#include <cmath>

namespace gen {

using namespace sbm;

// ---- host.txt writer ----------------------------------------------
void HostWriter::comment(const std::string& text)
{
    HostEvent event;
    event.kind = HostEvent::COMMENT;
    event.text = "# " + text;
    events_.push_back(event);
}

void HostWriter::frame(int type, const Beats& beats)
{
    HostEvent event;
    event.kind     = HostEvent::FRAME;
    event.type     = type;
    event.beats    = beats;
    event.ctuCount = ctuStarted_;
    event.refCount = refStarted_;
    if (type == MSG_CU_JOBS || type == MSG_CTU_LUMA)
        event.ctuCount = ctuStarted_ - 1;
    if (type == MSG_CTU_HEADER)
        ++ctuStarted_;
    if (type == MSG_REF_BLOCK)
        ++refStarted_;
    event.ctuCount &= 0xff;
    event.refCount &= 0xff;
    events_.push_back(event);

    if (!lose_)
        nowUs_ += (2 + payload_words(static_cast<int>(beats.size()))) * kWordTimeUs;
    lose_ = false;
}

void HostWriter::idle(long count)
{
    HostEvent event;
    event.kind  = HostEvent::IDLE;
    event.count = count;
    events_.push_back(event);
    nowUs_ += count * kWordTimeUs;
}

void HostWriter::train(long count)
{
    HostEvent event;
    event.kind  = HostEvent::TRAIN;
    event.count = count;
    events_.push_back(event);
    nowUs_ += count * kWordTimeUs;
    ctuStarted_ = 0;
    refStarted_ = 0;
}

void HostWriter::wait(double us)
{
    HostEvent event;
    event.kind = HostEvent::WAIT;
    event.us   = us;
    events_.push_back(event);
    nowUs_ += us;
}

void HostWriter::corrupt_next()
{
    HostEvent event;
    event.kind = HostEvent::CORRUPT;
    events_.push_back(event);
}

void HostWriter::lose_next()
{
    HostEvent event;
    event.kind = HostEvent::LOSE;
    events_.push_back(event);
    lose_ = true;
}

void HostWriter::clock_stop(double us)
{
    HostEvent event;
    event.kind = HostEvent::CLOCK_STOP;
    event.us   = us;
    events_.push_back(event);
    nowUs_ += us;
}

void HostWriter::reset(const std::string& domain)
{
    HostEvent event;
    event.kind = HostEvent::RESET;
    event.text = domain;
    events_.push_back(event);
}

void HostWriter::ctu_done(int bank, int slots)
{
    finished_.push_back({nowUs_, bank, slots});
}

void HostWriter::settle(int slots, int bank)
{
    double until = 0;
    for (const Finished& ctu : finished_)
        if (slots < 0 || (slots & ctu.slots) || (bank >= 0 && ctu.bank == bank))
            until = std::max(until, ctu.us + 250.0 + 1.0);
    if (until > nowUs_)
        wait(std::ceil(until - nowUs_));
    finished_.erase(std::remove_if(finished_.begin(), finished_.end(),
                                   [&](const Finished& ctu) { return ctu.us + 251.0 <= nowUs_; }),
                    finished_.end());
}

// ---- stream -------------------------------------------------------
Stream::Stream(const StreamOptions& options, const std::vector<PlanPicture>& plan)
    : options_(options), plan_(plan), rng_(options.seed * 7919 + 17)
{
    scene_.seed   = options.seed;
    scene_.width  = options.width;
    scene_.height = options.height;
    columns_ = (options.width + 127) / 128;
    rows_    = (options.height + 127) / 128;
}

void Stream::code(int k)
{
    Rng rng(options_.seed * 1000003 + static_cast<uint64_t>(k) * 7777);
    coded_[plan_[k].setup.poc] = code_picture(scene_, plan_[k].setup, options_.field, rng);
}

bool Stream::needed_later(int poc, int after) const
{
    for (int j = after + 1; j < pictures(); ++j)
        for (int list = 0; list < 2; ++list)
            for (int i = 0; i < plan_[j].setup.numRef[list]; ++i)
                if (plan_[j].setup.refPoc[list][i] == poc)
                    return true;
    return false;
}

int Stream::place(int k)
{
    int poc = plan_[k].setup.poc;
    if (!needed_later(poc, k))
        return -1;
    for (int slot = 0; slot < 4; ++slot)
        if (slotPoc_[slot] == -1000)
            return slot;
    for (int slot = 0; slot < 4; ++slot)
        if (!needed_later(slotPoc_[slot], k))
            return slot;
    return -1;
}

PicParams Stream::params(int k) const
{
    const PlanPicture& picture = plan_[k];
    PicParams pic;
    pic.bank            = k & 1;
    pic.pictureNumber   = k & 0xff;
    pic.poc             = picture.setup.poc;
    pic.sliceP          = picture.setup.sliceP;
    pic.numRef[0]       = picture.setup.numRef[0];
    pic.numRef[1]       = picture.setup.numRef[1];
    pic.colFromL0       = picture.colFromL0;
    pic.colRefIdx       = picture.colRefIdx;
    pic.cachedRefIdx[0] = picture.cached[0];
    pic.cachedRefIdx[1] = picture.cached[1];
    pic.sbtmvpEnabled   = picture.sbtmvp;
    pic.affineEnabled   = picture.affine;
    pic.sixParamEnabled = picture.sixParam;
    pic.maxNumSubblockMergeCand = picture.maxCand;
    pic.width           = options_.width;
    pic.height          = options_.height;
    for (int list = 0; list < 2; ++list)
        for (int i = 0; i < picture.setup.numRef[list]; ++i) {
            pic.refPoc[list][i]  = picture.setup.refPoc[list][i];
            pic.refSlot[list][i] = slot_of_poc(picture.setup.refPoc[list][i]);
        }
    return pic;
}

int Stream::slots_used(int k) const
{
    PicParams pic = params(k);
    int slots = 0;
    for (int list = 0; list < 2; ++list)
        if (pic.numRef[list] > 0)
            slots |= 1 << pic.refSlot[list][pic.cachedRefIdx[list]];
    int colList = pic.sliceP || pic.colFromL0 ? 0 : 1;
    return slots | 1 << pic.refSlot[colList][pic.colRefIdx];
}

bool Stream::send_picture(int k, const Hook& hook, bool start, int firstCtu)
{
    PicParams pic = params(k);
    const CodedPicture& coded = coded_.at(pic.poc);
    if (start) {
        writer_.settle(0, pic.bank);
        writer_.frame(MSG_PICTURE_START, pack_picture_start(pic));
    }

    bool ended = false;
    bool now   = false;
    auto at = [&](int ctu, int stage) {
        int action = hook ? hook(ctu, stage) : GO_ON;
        ended |= action != GO_ON;
        now   |= action == END_NOW;
        return now;
    };
    for (int ctu = firstCtu; ctu < ctus() && !ended; ++ctu) {
        int ctuX = ctu % columns_, ctuY = ctu / columns_;

        // Trials come from their own generator, so a resent CTU is the same
        Rng trialRng(options_.seed * 4099 + static_cast<uint64_t>(k) * 131 + ctu);
        std::vector<Leaf> trials = ctu_trials(coded, ctuX, ctuY, options_.trials, trialRng);

        if (at(ctu, BEFORE_HEADER))
            return false;
        CtuHeader header;
        header.pictureNumber = pic.pictureNumber;
        header.ctuX  = ctuX;
        header.ctuY  = ctuY;
        header.numCu = static_cast<int>(trials.size());
        writer_.frame(MSG_CTU_HEADER, Beats{pack_ctu_header(header)});
        if (at(ctu, AFTER_HEADER))
            return false;

        Beats jobs;
        for (size_t i = 0; i < trials.size(); ++i) {
            Beats record;
            pack_cu_job(make_job(coded, trials[i], static_cast<int>(i), ctuX, ctuY), ctuX, ctuY, record);
            if (jobs.size() + record.size() > static_cast<size_t>(kMaxFrameBeats)) {
                writer_.frame(MSG_CU_JOBS, jobs);
                jobs.clear();
            }
            jobs.insert(jobs.end(), record.begin(), record.end());
        }
        writer_.frame(MSG_CU_JOBS, jobs);
        if (at(ctu, AFTER_JOBS))
            return false;

        // Luma outside the picture repeats the edge samples
        for (int part = 0; part < kLumaFrames; ++part) {
            std::vector<uint8_t> rows(kLumaFrameRows * kCtuSize);
            for (int r = 0; r < kLumaFrameRows; ++r)
                for (int c = 0; c < kCtuSize; ++c) {
                    int x = std::min(ctuX * kCtuSize + c, coded.width - 1);
                    int y = std::min(ctuY * kCtuSize + part * kLumaFrameRows + r, coded.height - 1);
                    rows[r * kCtuSize + c] = coded.luma[static_cast<size_t>(y) * coded.width + x];
                }
            writer_.frame(MSG_CTU_LUMA, pack_ctu_luma(part * kLumaFrameRows, rows.data()));
            if (part < kLumaFrames - 1 && at(ctu, AFTER_LUMA + part))
                return false;
        }
        writer_.ctu_done(pic.bank, slots_used(k));
        if (at(ctu, AFTER_LUMA + kLumaFrames - 1))
            return false;
        writer_.idle(4);
    }
    return !ended;
}

std::vector<Beats> Stream::reference_blocks(int k, int slot)
{
    const CodedPicture& coded = coded_.at(plan_[k].setup.poc);
    std::vector<Beats> blocks;
    RefBlockHeader header;
    header.slot = slot;
    header.poc  = coded.setup.poc;
    for (int row = 0; row < coded.height; ++row) {
        header.kind  = REF_LUMA;
        header.row   = row;
        header.first = row == 0;
        blocks.push_back(pack_ref_luma(header, &coded.luma[static_cast<size_t>(row) * coded.width], coded.width));
    }
    int gridRows = (coded.height + 15) / 16;
    for (int row = 0; row < gridRows; ++row) {
        std::vector<ColEntry> entries;
        for (int gx = 0; gx < coded.width / 16; ++gx)
            entries.push_back(coded.col_entry(gx, row));
        header.kind  = REF_MOTION;
        header.row   = row;
        header.first = false;
        blocks.push_back(pack_ref_motion(header, entries.data(), static_cast<int>(entries.size())));
    }
    return blocks;
}

void Stream::send_blocks(const std::vector<Beats>& blocks, size_t begin, size_t end)
{
    for (size_t i = begin; i < end && i < blocks.size(); ++i) {
        if (beforeBlock)
            beforeBlock(currentPoc_, i);
        writer_.frame(MSG_REF_BLOCK, blocks[i]);
    }
}

int Stream::reserve(int k)
{
    int slot = place(k);
    if (slot < 0)
        return slot;
    int poc = plan_[k].setup.poc;
    slotPoc_[slot]  = poc;
    slotOfPoc_[poc] = slot;
    return slot;
}

void Stream::assign(int k, int slot)
{
    int poc = plan_[k].setup.poc;
    slotPoc_[slot]  = poc;
    slotOfPoc_[poc] = slot;
}

void Stream::send_reference(int k, size_t holdFrom, size_t holdTo, const std::function<void()>& middle)
{
    int poc  = plan_[k].setup.poc;
    auto known = slotOfPoc_.find(poc);
    int slot = known != slotOfPoc_.end() && slotPoc_[known->second] == poc ? known->second : reserve(k);
    if (slot < 0)
        return;
    writer_.settle(1 << slot, -1);
    std::vector<Beats> blocks = reference_blocks(k, slot);
    currentPoc_ = poc;
    if (holdTo <= holdFrom) {
        send_blocks(blocks, 0, blocks.size());
        return;
    }
    send_blocks(blocks, 0, holdFrom);
    send_blocks(blocks, holdTo, blocks.size());
    if (middle)
        middle();
    currentPoc_ = poc;
    send_blocks(blocks, holdFrom, holdTo);
}

void Stream::rewrite_live(int k)
{
    for (int slot = 0; slot < 4; ++slot) {
        int poc = slotPoc_[slot];
        if (poc == -1000 || !needed_later(poc, k - 1))
            continue;
        for (int j = 0; j < pictures(); ++j)
            if (plan_[j].setup.poc == poc) {
                writer_.settle(1 << slot, -1);
                std::vector<Beats> blocks = reference_blocks(j, slot);
                currentPoc_ = poc;
                send_blocks(blocks, 0, blocks.size());
            }
    }
}

void Stream::recover_training()
{
    writer_.wait(20);
    writer_.train(kTrainingWords);
}

}  // namespace gen
