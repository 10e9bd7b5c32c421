// ===================================================================
// system.cpp : transaction-level model of the coprocessor
// ===================================================================
#include "system.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <utility>

#include "cost.h"
#include "motion.h"

namespace sbm {

SystemModel::SystemModel() {}

// ---- event loop ---------------------------------------------------
bool SystemModel::run(const std::vector<HostEvent>& events, std::string& error)
{
    std::vector<LinkItem> items;
    for (const HostEvent& event : events) {
        lineNumber_ = event.line;
        items.clear();
        framer_.push(event, items);
        for (const LinkItem& item : items) {
            if (!item.mark) {
                if (!word(item.word, error))
                    return false;
                continue;
            }
            switch (item.event.kind) {
            case HostEvent::WAIT:
                nowUs_ += item.event.us;
                break;
            case HostEvent::CLOCK_STOP:
                nowUs_ += item.event.us;
                if (item.event.us < kMinClockStopUs) {
                    error = "clock stop shorter than 100 us has no defined outcome";
                    return false;
                }
                deframer_.reset();
                if (!flush(FLUSH_CLOCK_LOST, error))
                    return false;
                break;
            case HostEvent::RESET:
                if (!reset(item.event.text, error))
                    return false;
                break;
            default:
                break;
            }
        }
    }
    return true;
}

bool SystemModel::word(Word value, std::string& error)
{
    nowUs_ += kWordTimeUs;
    std::vector<RxEntry> out;
    deframer_.push(value, out);
    for (const RxEntry& item : out)
        if (!entry(item, error))
            return false;
    return true;
}

// ---- receive FIFO entries -----------------------------------------
bool SystemModel::entry(const RxEntry& item, std::string& error)
{
    if (item.kind == RXK_LINK_UP) {
        link_up();
        return true;
    }
    if (waitingTraining_)
        return true;

    switch (item.kind) {
    case RXK_HEADER:
        rxHeader_ = unpack_rx_header(item.data);
        rxBeats_.clear();
        return true;
    case RXK_BEAT:
        rxBeats_.push_back(item.data);
        return true;
    case RXK_END:
        badRun_  = 0;
        return frame(error);
    case RXK_COUNTS: {
        int sequence, ctu, ref;
        unpack_rx_counts(item.data, sequence, ctu, ref);
        losses(loss_.idle(sequence, ctu, ref));
        return true;
    }
    case RXK_BAD_FRAME:
        ++counters_.badFrames;
        ++registers_.badFrames;
        if (++badRun_ >= static_cast<int>(registers_.badRunLimit) && registers_.badRunLimit != 0)
            return flush(FLUSH_CRC_BURST, error);
        return true;
    default:
        return true;
    }
}

// Training restarts sequence numbers and counts. A CTU message that was
// open is dropped, because its remaining frames can no longer be named.
void SystemModel::link_up()
{
    if (ctuOpen_)
        drop_current(ST_DROPPED);
    waitingTraining_ = false;
    badRun_          = 0;
    named_           = {false, false};
    loss_.restart();
}

void SystemModel::losses(const LossReport& report)
{
    if (report.gap) {
        ++counters_.sequenceGaps;
        ++registers_.seqGaps;
        if (ctuOpen_)
            drop_current(ST_DROPPED);
    }
    for (int index : report.missingCtus)
        drop_unknown(index);
    counters_.droppedBlocks += static_cast<int>(report.missingBlocks.size());
    registers_.blockDropped += static_cast<uint32_t>(report.missingBlocks.size());
}

// ---- frames -------------------------------------------------------
bool SystemModel::frame(std::string& error)
{
    FrameHeader header;
    header.type     = rxHeader_.type;
    header.length   = rxHeader_.length;
    header.sequence = rxHeader_.sequence;
    header.ctuCount = rxHeader_.ctuCount;
    header.refCount = rxHeader_.refCount;
    losses(loss_.frame(header));

    switch (header.type) {
    case MSG_PICTURE_START:
        return picture_start(error);
    case MSG_CTU_HEADER:
        ctu_header();
        return true;
    case MSG_CU_JOBS:
        if (ctuOpen_ && current_.index == header.ctuCount)
            cu_jobs();
        else
            ++counters_.ignoredFrames;
        return true;
    case MSG_CTU_LUMA:
        if (ctuOpen_ && current_.index == header.ctuCount)
            ctu_luma();
        else
            ++counters_.ignoredFrames;
        return true;
    case MSG_REF_BLOCK:
        return ref_block(error);
    case MSG_REG_WRITE:
        register_write();
        return true;
    case MSG_REG_READ:
        return register_read(error);
    default:
        ++counters_.ignoredFrames;
        return true;
    }
}

bool SystemModel::picture_start(std::string& error)
{
    PicParams pic;
    if (!unpack_picture_start(rxBeats_, pic) || pic.width == 0 || pic.width % 64 || pic.width > kMaxWidth ||
        pic.height == 0 || pic.height % 8 || pic.height > kMaxHeight) {
        ++counters_.ignoredFrames;
        return true;
    }

    // A bank with a queued CTU ignores the picture start
    int bank = pic.bank;
    if (ctuOpen_ && current_.bank == bank) {
        ++counters_.rejectedPictures;
        ++registers_.picRejected;
        return true;
    }
    if (!check_settled(0, bank, "picture start for a bank", error))
        return false;

    pic.noBackwardPred = derive_no_backward_pred(pic);
    banks_[bank]      = pic;
    bankLoaded_[bank] = true;
    named_[bank]      = false;
    return true;
}

void SystemModel::ctu_header()
{
    if (ctuOpen_)
        drop_current(ST_DROPPED);

    current_ = CtuJob();
    current_.index   = rxHeader_.ctuCount;
    ctuOpen_ = true;
    if (rxBeats_.size() != 1) {
        current_.status = ST_BAD_CU;
        return;
    }
    current_.header   = unpack_ctu_header(rxBeats_[0]);
    current_.snapshot = store_.snapshot();
    current_.luma.assign(kCtuSize * kCtuSize, 0);

    for (int bank = 0; bank < 2; ++bank)
        if (bankLoaded_[bank] && banks_[bank].pictureNumber == current_.header.pictureNumber)
            current_.bank = bank;
    if (current_.bank < 0) {
        current_.status = ST_UNKNOWN_PIC;
        ++counters_.unknownPictures;
        ++registers_.unknownPic;
        return;
    }

    // Raster order: every CTU of a picture must follow the last one named
    // for it, and a picture, once left, is not taken up again. The first
    // CTU named after a picture start or training may be any CTU, because
    // CTU messages dropped whole are never named.
    const PicParams& pic = banks_[current_.bank];
    int columns = (pic.width + kCtuSize - 1) / kCtuSize;
    int rows    = (pic.height + kCtuSize - 1) / kCtuSize;
    int raster  = current_.header.ctuY * columns + current_.header.ctuX;
    int bank    = current_.bank;
    bool ordered = !named_[bank] || (bank == lastBank_ && raster > lastRaster_[bank]);
    if (!ordered || current_.header.ctuX >= columns || current_.header.ctuY >= rows)
        current_.status = ST_OUT_OF_ORDER;
    named_[bank]      = true;
    lastRaster_[bank] = raster;
    lastBank_         = bank;

    if (current_.header.numCu < 1 || current_.header.numCu > 64)
        current_.status = ST_BAD_CU;
}

// Each CU_JOBS frame carries whole records, numbered in order, inside
// the picture.
void SystemModel::cu_jobs()
{
    if (current_.status == ST_UNKNOWN_PIC)
        return;
    size_t pos = 0;
    while (pos < rxBeats_.size() && current_.status != ST_BAD_CU) {
        CuJob cu;
        int used = unpack_cu_job(rxBeats_, pos, current_.header.ctuX, current_.header.ctuY, cu);
        const PicParams& pic = banks_[current_.bank];
        if (used == 0 || cu.id != static_cast<int>(current_.jobs.size()) ||
            static_cast<int>(current_.jobs.size()) >= current_.header.numCu || current_.lumaFrames > 0 ||
            cu.x + (1 << cu.log2w) > pic.width || cu.y + (1 << cu.log2h) > pic.height) {
            current_.status = ST_BAD_CU;
            return;
        }
        current_.jobs.push_back(cu);
        pos += used;
    }
}

void SystemModel::ctu_luma()
{
    int firstRow = 0;
    uint8_t* rows = current_.luma.empty() ? nullptr : &current_.luma[current_.lumaFrames * kLumaFrameRows * kCtuSize];
    if (rows == nullptr || !unpack_ctu_luma(rxBeats_, firstRow, rows) ||
        firstRow != current_.lumaFrames * kLumaFrameRows) {
        if (current_.status == ST_GOOD || current_.status == ST_OUT_OF_ORDER)
            current_.status = ST_BAD_CU;
    }
    bool derived = current_.status == ST_GOOD || current_.status == ST_OUT_OF_ORDER;
    if (derived && static_cast<int>(current_.jobs.size()) != current_.header.numCu)
        current_.status = ST_BAD_CU;
    if (++current_.lumaFrames == kLumaFrames)
        complete_current();
}

bool SystemModel::ref_block(std::string& error)
{
    if (rxBeats_.empty()) {
        ++counters_.ignoredFrames;
        return true;
    }
    RefBlockHeader header = unpack_ref_header(rxBeats_[0]);

    // A rewrite, a block of another POC or a row that overwrites a stored
    // row takes the slot away from an open CTU, and is refused while a
    // finished user may still be busy.
    const SlotView& view = store_.view(header.slot);
    int mark = header.kind == REF_LUMA ? view.lumaRows : view.motionRows;
    if (header.first || header.poc != view.poc || header.row < mark) {
        if (!check_settled(1 << header.slot, -1, "rewrite of a slot", error))
            return false;
        if (ctuOpen_)
            current_.lostSlots |= 1 << header.slot;
    }
    if (!store_.write(header, rxBeats_))
        ++counters_.ignoredFrames;
    return true;
}

// ---- registers ----------------------------------------------------
void SystemModel::register_write()
{
    if (rxBeats_.size() != 1)
        return;
    int address;
    uint32_t data;
    unpack_reg_beat(rxBeats_[0], address, data);
    if (address == REG_BAD_RUN_LIMIT)
        registers_.badRunLimit = data & 0xff;
    if (address == REG_WATCHDOG)
        registers_.watchdog = data & 0xffff;
}

// A REG_DATA has a fixed place among the RESULTs only when no CTU is in
// flight, so a read at any other time is refused.
bool SystemModel::register_read(std::string& error)
{
    if (rxBeats_.size() != 1) {
        ++counters_.ignoredFrames;
        return true;
    }
    int address;
    uint32_t unused;
    unpack_reg_beat(rxBeats_[0], address, unused);
    if (ctuOpen_ || !check_settled(-1, -1, "register read", error)) {
        if (error.empty())
            error = "line " + std::to_string(lineNumber_) + ": register read while a CTU message is open";
        return false;
    }

    uint32_t value = 0;
    switch (address) {
    case REG_ID:            value = 0x53424D43u; break;
    case REG_VERSION:       value = 0x00010000u; break;
    case REG_BAD_RUN_LIMIT: value = registers_.badRunLimit; break;
    case REG_WATCHDOG:      value = registers_.watchdog; break;
    case REG_BAD_FRAMES:    value = registers_.badFrames; break;
    case REG_SEQ_GAPS:      value = registers_.seqGaps; break;
    case REG_CTU_DROPPED:   value = registers_.ctuDropped; break;
    case REG_BLOCK_DROPPED: value = registers_.blockDropped; break;
    case REG_UNKNOWN_PIC:   value = registers_.unknownPic; break;
    case REG_PIC_REJECTED:  value = registers_.picRejected; break;
    case REG_FLUSH_COUNT:   value = registers_.flushCount; break;
    case REG_FLUSH_REASON:  value = registers_.flushReason; break;
    case REG_LINK_STATE:    value = 2; break;
    case REG_BUILD:
        error = "line " + std::to_string(lineNumber_) + ": BUILD depends on the build and is not modelled";
        return false;
    default:
        break;
    }
    messages_.push_back({MSG_REG_DATA, Beats{pack_reg_data(address, value)}});
    return true;
}

// ---- CTU completion -----------------------------------------------
void SystemModel::emit_result(const CtuResult& result)
{
    messages_.push_back({MSG_RESULT, pack_result(result)});
    ++counters_.results;
    if (blockSads_ && (result.status == ST_GOOD || result.status == ST_OUT_OF_ORDER))
        for (Beats& frame : pack_block_sads(result))
            messages_.push_back({MSG_BLOCK_SADS, std::move(frame)});
}

void SystemModel::drop_current(int status)
{
    CtuResult result;
    result.pictureNumber = current_.header.pictureNumber;
    result.ctuX          = current_.header.ctuX;
    result.ctuY          = current_.header.ctuY;
    result.index         = current_.index;
    result.status        = status;
    emit_result(result);
    if (status == ST_DROPPED) {
        ++counters_.droppedCtus;
        ++registers_.ctuDropped;
    }
    ctuOpen_ = false;
}

void SystemModel::drop_unknown(int index)
{
    CtuResult result;
    result.index  = index;
    result.status = ST_DROPPED;
    emit_result(result);
    ++counters_.droppedCtus;
    ++registers_.ctuDropped;
}

static int collocated_list(const PicParams& pic)
{
    return pic.sliceP || pic.colFromL0 ? 0 : 1;
}

int SystemModel::slots_used(const CtuJob& job) const
{
    if (job.bank < 0)
        return 0;
    const PicParams& pic = banks_[job.bank];
    int slots = 0;
    for (int list = 0; list < 2; ++list)
        if (pic.numRef[list] > 0)
            slots |= 1 << pic.refSlot[list][pic.cachedRefIdx[list]];
    slots |= 1 << pic.refSlot[collocated_list(pic)][pic.colRefIdx];
    return slots;
}

void SystemModel::complete_current()
{
    ctuOpen_ = false;
    CtuJob& job = current_;

    CtuResult result;
    result.pictureNumber = job.header.pictureNumber;
    result.ctuX          = job.header.ctuX;
    result.ctuY          = job.header.ctuY;
    result.index         = job.index;
    result.status        = job.status;

    // Kept until the result bound has passed
    RecentCtu recent;
    recent.lastWordUs     = nowUs_;
    recent.bank           = job.bank;
    recent.slots          = slots_used(job);
    recent.flushed        = result;
    recent.flushed.status = ST_FLUSHED;
    recent.firstMessage   = messages_.size();
    recent.firstLine      = candidateLines_.size();
    long samples = 0;
    auto remember = [&] {
        recent.costingUs    = samples / kFastestSamplesPerUs;
        recent.messageCount = messages_.size() - recent.firstMessage;
        recent.lineCount    = candidateLines_.size() - recent.firstLine;
        recent_.push_back(recent);
    };

    if (job.status != ST_GOOD && job.status != ST_OUT_OF_ORDER) {
        emit_result(result);
        remember();
        return;
    }

    const PicParams& pic = banks_[job.bank];
    int x0 = job.header.ctuX * kCtuSize;
    int y0 = job.header.ctuY * kCtuSize;

    // Stored state is what the CTU_HEADER saw, less any slot lost since
    int colList = collocated_list(pic);
    int colSlot = pic.refSlot[colList][pic.colRefIdx];
    int colLastGridRow = (std::min(y0 + kCtuSize, pic.height) - 1) / 16;
    const SlotView& colView = job.snapshot.slots[colSlot];
    bool colNeeded = pic.sbtmvpEnabled || pic.affineEnabled;
    bool colOk = colView.named && colView.poc == pic.refPoc[colList][pic.colRefIdx] &&
                 colView.motionRows > colLastGridRow && !(job.lostSlots >> colSlot & 1);
    bool colFlag = colNeeded && !colOk;

    int windowLastRow = std::min(y0 + kWindowBottom, pic.height - 1);
    bool listOk[2] = {false, false};
    int  listSlot[2] = {0, 0};
    LumaPlane planes[2];
    const LumaPlane* refs[2] = {nullptr, nullptr};
    for (int list = 0; list < 2; ++list) {
        if (pic.numRef[list] == 0)
            continue;
        int cached = pic.cachedRefIdx[list];
        listSlot[list] = pic.refSlot[list][cached];
        const SlotView& view = job.snapshot.slots[listSlot[list]];
        listOk[list] = view.named && view.poc == pic.refPoc[list][cached] && view.lumaRows > windowLastRow &&
                       !(job.lostSlots >> listSlot[list] & 1);
        planes[list] = LumaPlane{store_.luma_plane(listSlot[list]), pic.width, pic.height, kMaxWidth};
        refs[list] = &planes[list];
    }

    int gridColumns = pic.width / 16;
    int gridRows    = (pic.height + 15) / 16;
    const ReferenceStore& store = store_;
    ColAccess col = [&](int gx, int gy) {
        if (!colOk || gx < 0 || gy < 0 || gx >= gridColumns || gy >= gridRows)
            return ColEntry();
        return store.motion(colSlot, gx, gy);
    };

    char text[96];
    for (const CuJob& cu : job.jobs) {
        std::vector<Candidate> candidates =
            derive_subblock_merge_list(pic, cu, job.header.ctuX, job.header.ctuY, col);
        CuResult cuResult;
        cuResult.cuIndex = cu.id;
        for (size_t k = 0; k < candidates.size(); ++k) {
            const Candidate& cand = candidates[k];
            int flags = cand.flags & RF_WRONG_REF;
            for (int list = 0; list < 2; ++list)
                if ((cand.dir >> list & 1) && !listOk[list])
                    flags |= RF_NOT_STORED;
            if (colFlag)
                flags |= RF_NOT_STORED;
            if (job.status != ST_GOOD)
                flags |= RF_ERROR;
            int tasks = flags ? 0 : static_cast<int>(cand.sb.size());

            std::snprintf(text, sizeof text, "C %02x %02x %x %x %x %x %x %x %03x", job.index, cu.id,
                          static_cast<unsigned>(k), cand.type, cand.dir, cand.refIdx[0], cand.refIdx[1], flags,
                          tasks);
            candidateLines_.push_back(text);
            int columns = 1 << (cu.log2w - 2);
            for (int i = 0; i < tasks; ++i) {
                const SbMv& sb = cand.sb[i];
                samples += 16 * ((sb.dir & 1) + (sb.dir >> 1 & 1));
                Mv mv0 = (sb.dir & 1) ? sb.mv[0] : Mv();
                Mv mv1 = (sb.dir & 2) ? sb.mv[1] : Mv();
                std::snprintf(text, sizeof text, "S %02x %02x %09" PRIx64 " %09" PRIx64,
                              (cu.x - x0) / 4 + i % columns, (cu.y - y0) / 4 + i / columns, pack_mv(mv0),
                              pack_mv(mv1));
                candidateLines_.push_back(text);
            }

            CandidateResult candResult;
            candResult.type = cand.type;
            candResult.dir  = cand.dir;
            CandidateCost cost;
            if (tasks > 0) {
                cost = cost_candidate(cand, cu, x0, y0, job.luma.data(), refs);
                if (cost.outside)
                    flags |= RF_OUTSIDE;
                else
                    candResult.sad = cost.sad;
            }
            candResult.flags = flags;
            if (flags)
                ++counters_.flaggedCandidates;
            else
                ++counters_.costedCandidates;

            // Best candidate, the earlier one winning a tie
            bool first = cuResult.best == kNoBestCandidate;
            if (tasks > 0 && !flags && (first || candResult.sad < cuResult.candidates[cuResult.best].sad)) {
                cuResult.best      = static_cast<int>(k);
                cuResult.blockSads = std::move(cost.blocks);
            }
            cuResult.candidates.push_back(candResult);
        }
        result.cus.push_back(cuResult);
    }
    emit_result(result);
    remember();
}

// ---- flushes and resets -------------------------------------------
// A CTU is certainly in flight before its last input word and certainly
// finished 250 us after it. The model refuses events whose outcome
// depends on a CTU that is in between, so the generator must wait.
bool SystemModel::check_settled(int slots, int bank, const char* what, std::string& error)
{
    while (!recent_.empty() && recent_.front().lastWordUs + kResultBoundUs <= nowUs_)
        recent_.pop_front();
    for (const RecentCtu& ctu : recent_) {
        bool hit = slots < 0 || (slots & ctu.slots) || (bank >= 0 && ctu.bank == bank);
        if (hit) {
            char text[160];
            std::snprintf(text, sizeof text, "line %d: %s %.1f us after a CTU's last input word, under %.0f us",
                          lineNumber_, what, nowUs_ - ctu.lastWordUs, kResultBoundUs);
            error = text;
            return false;
        }
    }
    return true;
}

// A CTU whose lanes cannot have finished by the time a CRC burst reaches
// the parser is flushed like the open one, and its RESULT, already
// queued, becomes a RESULT of status 4. Later CTUs go first, so the
// places of the earlier ones stay valid.
int SystemModel::flush_costing()
{
    int flushed = 0;
    for (size_t i = recent_.size(); i-- > 0;) {
        const RecentCtu& ctu = recent_[i];

        // A CTU with nothing to cost keeps its RESULT. In the first
        // microseconds after its last input word the burst races that
        // RESULT, and only a case whose comparison takes both outcomes
        // may send a burst there.
        if (ctu.costingUs == 0) {
            recent_.erase(recent_.begin() + static_cast<long>(i));
            continue;
        }
        if (nowUs_ - ctu.lastWordUs + kReceivePathUs >= ctu.costingUs)
            continue;
        auto first = messages_.begin() + static_cast<long>(ctu.firstMessage);
        messages_.erase(first, first + static_cast<long>(ctu.messageCount));
        auto line = candidateLines_.begin() + static_cast<long>(ctu.firstLine);
        candidateLines_.erase(line, line + static_cast<long>(ctu.lineCount));
        messages_.insert(messages_.begin() + static_cast<long>(ctu.firstMessage),
                         OutMessage{MSG_RESULT, pack_result(ctu.flushed)});
        recent_.erase(recent_.begin() + static_cast<long>(i));
        ++flushed;
    }
    return flushed;
}

bool SystemModel::flush(int reason, std::string& error)
{
    if (waitingTraining_ && reason <= FLUSH_CRC_BURST)
        return true;
    FlushMessage message;
    message.reason = reason;
    if (reason == FLUSH_CRC_BURST)
        message.dropped = flush_costing();
    if (!check_settled(-1, -1, "flush", error))
        return false;

    if (ctuOpen_) {
        drop_current(ST_FLUSHED);
        ++message.dropped;
    }
    store_.invalidate_all();
    registers_.flushCount  = (registers_.flushCount + 1) & 0xff;
    registers_.flushReason = static_cast<uint32_t>(reason);
    message.count = static_cast<int>(registers_.flushCount);
    messages_.push_back({MSG_FLUSH, Beats{pack_flush(message)}});
    ++counters_.flushes;
    waitingTraining_ = true;
    named_ = {false, false};
    return true;
}

bool SystemModel::reset(const std::string& domain, std::string& error)
{
    if (domain == "rx") {
        // The receiver comes back unaligned and the parser waits for
        // training, which drops the open CTU message.
        deframer_.reset();
        waitingTraining_ = true;
        return true;
    }
    if (domain == "sdram") {
        // Refresh stops, so every slot is lost and an open CTU loses all
        if (!check_settled(-1, -1, "SDRAM reset", error))
            return false;
        store_.invalidate_all();
        if (ctuOpen_)
            current_.lostSlots = (1 << kSlots) - 1;
        return true;
    }
    if (domain == "tx")
        return flush(FLUSH_TX_RESET, error);

    // A core reset loses the open CTU, the banks, the slot table and the
    // flush count, so the FLUSH names no dropped CTU.
    if (!check_settled(-1, -1, "core reset", error))
        return false;
    ctuOpen_ = false;
    bankLoaded_ = {false, false};
    store_.invalidate_all();
    registers_ = Registers();
    return flush(FLUSH_CORE_RESET, error);
}

// ---- case files ---------------------------------------------------
bool run_case(const std::string& caseDir, const std::string& outDir, std::string& error, bool blockSads)
{
    std::vector<HostEvent> events;
    if (!read_host_file(caseDir + "/host.txt", events, error))
        return false;
    SystemModel model;
    model.set_block_sads(blockSads);
    if (!model.run(events, error))
        return false;

    FILE* expect = std::fopen((outDir + "/expect.txt").c_str(), "w");
    FILE* cands  = std::fopen((outDir + "/cands.txt").c_str(), "w");
    if (!expect || !cands) {
        error = "cannot write to " + outDir;
        if (expect)
            std::fclose(expect);
        if (cands)
            std::fclose(cands);
        return false;
    }
    for (const OutMessage& message : model.messages()) {
        std::fprintf(expect, "M %02x", message.type);
        for (Beat beat : message.beats)
            std::fprintf(expect, " %016" PRIx64, beat);
        std::fprintf(expect, "\n");
    }
    for (const std::string& line : model.candidate_lines())
        std::fprintf(cands, "%s\n", line.c_str());
    bool ok = std::fclose(expect) == 0;
    ok = std::fclose(cands) == 0 && ok;
    if (!ok)
        error = "write failed in " + outDir;
    return ok;
}

}  // namespace sbm
