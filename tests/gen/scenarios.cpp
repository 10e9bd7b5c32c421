// ===================================================================
// scenarios.cpp : sbm_gen scenarios and their self-checks
// ===================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "stream.h"
#include "system.h"

using namespace gen;
using namespace sbm;

namespace {

// ---- picture plans ------------------------------------------------
PlanPicture intra_picture()
{
    PlanPicture picture;
    picture.setup.poc   = 0;
    picture.setup.intra = true;
    return picture;
}

// Low delay: POC k refers to up to three earlier pictures in both lists
std::vector<PlanPicture> low_delay_plan(int inter, const std::string& pattern)
{
    std::vector<PlanPicture> plan{intra_picture()};
    for (int k = 1; k <= inter; ++k) {
        PlanPicture picture;
        picture.setup.poc    = k;
        picture.setup.sliceP = pattern[(k - 1) % pattern.size()] == 'P';
        int refs = std::min(k, 3);
        picture.setup.numRef[0] = refs;
        picture.setup.numRef[1] = picture.setup.sliceP ? 0 : std::min(refs, 2);
        for (int i = 0; i < refs; ++i)
            picture.setup.refPoc[0][i] = k - 1 - i;
        for (int i = 0; i < picture.setup.numRef[1]; ++i)
            picture.setup.refPoc[1][i] = k - 1 - i;
        picture.colFromL0 = k % 2 == 1;
        picture.colRefIdx = k == 3 ? 1 : 0;
        picture.sixParam  = k % 2 == 1;
        plan.push_back(picture);
    }
    return plan;
}

// Random access, POC order 0 4 2 1 3. POC 1 and 3 have
// NoBackwardPredFlag 0 and collocated_from_l0 1 with a bi-predicted
// collocated picture, where the SbTMVP and temporal-corner rules pick
// different lists.
std::vector<PlanPicture> random_access_plan()
{
    std::vector<PlanPicture> plan{intra_picture()};
    struct Row {
        int poc, n0, n1, l0[2], l1[2];
        bool fromL0;
        int colIdx;
    };
    const Row rows[] = {
        {4, 1, 1, {0, 0}, {0, 0}, false, 0},
        {2, 2, 2, {0, 4}, {4, 0}, false, 0},
        {1, 2, 2, {0, 2}, {2, 4}, true, 1},
        {3, 2, 2, {2, 0}, {4, 2}, true, 0},
    };
    for (const Row& row : rows) {
        PlanPicture picture;
        picture.setup.poc       = row.poc;
        picture.setup.numRef[0] = row.n0;
        picture.setup.numRef[1] = row.n1;
        for (int i = 0; i < 2; ++i) {
            picture.setup.refPoc[0][i] = row.l0[i];
            picture.setup.refPoc[1][i] = row.l1[i];
        }
        picture.colFromL0 = row.fromL0;
        picture.colRefIdx = row.colIdx;
        picture.sixParam  = row.poc != 2;
        plan.push_back(picture);
    }
    return plan;
}

std::vector<PlanPicture> worst_plan()
{
    std::vector<PlanPicture> plan{intra_picture()};
    for (int k = 1; k <= 2; ++k) {
        PlanPicture picture;
        picture.setup.poc       = k;
        picture.setup.sliceP    = true;
        picture.setup.numRef[0] = 1;
        picture.setup.refPoc[0][0] = k - 1;
        picture.colFromL0 = true;
        plan.push_back(picture);
    }
    return plan;
}

// ---- options ------------------------------------------------------
struct Options {
    int      width    = 0;
    int      height   = 0;
    int      area     = 0;
    uint64_t seed     = 0;
};

StreamOptions stream_options(const Options& given, int width, int height, int area, uint64_t seed)
{
    StreamOptions options;
    options.width  = given.width ? given.width : width;
    options.height = given.height ? given.height : height;
    options.seed   = given.seed ? given.seed : seed;
    options.trials.areaPercent = given.area ? given.area : area;
    return options;
}

void start_link(Stream& stream)
{
    stream.writer().idle(16);
    stream.writer().wait(kPowerUpWaitUs);
    stream.writer().train(kTrainingWords);
    stream.writer().idle(8);
}

// Codes and sends every picture from k on, writing each reference after
// its picture's CTUs
void run_from(Stream& stream, int k, const std::function<bool(int)>& special = std::function<bool(int)>())
{
    for (; k < stream.pictures(); ++k) {
        stream.code(k);
        if (special && special(k))
            continue;
        if (k > 0)
            stream.send_picture(k);
        stream.send_reference(k);
    }
}

// As run_from, but each picture's own reference rows go out spread over
// the gaps before its CTU headers, as an encoder streams its
// reconstruction, and the rest after its last CTU
void run_streaming(Stream& stream)
{
    for (int k = 0; k < stream.pictures(); ++k) {
        stream.code(k);
        if (k == 0) {
            stream.send_reference(k);
            continue;
        }
        int slot = stream.reserve(k);
        if (slot < 0) {
            stream.send_picture(k);
            continue;
        }
        stream.writer().settle(1 << slot, -1);
        std::vector<Beats> blocks = stream.reference_blocks(k, slot);
        size_t sent = 0;
        stream.send_picture(k, [&](int ctu, int stage) {
            if (stage == BEFORE_HEADER) {
                size_t due = blocks.size() * static_cast<size_t>(ctu) / static_cast<size_t>(stream.ctus());
                stream.send_blocks(blocks, sent, due);
                sent = due;
            }
            return int(GO_ON);
        });
        stream.send_blocks(blocks, sent, blocks.size());
    }
}

// Recovery after a FLUSH: training, every live slot rewritten, and the
// picture sent again from its start. The CTU grant restarts at
// training, and a picture start is the one point from which host and
// coprocessor agree on the next CTU.
void recover_after_flush(Stream& stream, int k)
{
    stream.recover_training();
    stream.rewrite_live(k);
    stream.send_picture(k);
    stream.send_reference(k);
}

// ---- scenarios ----------------------------------------------------
using Builder = std::function<void(Stream&)>;

struct Scenario {
    int width, height, area;
    bool worst;
    std::function<std::vector<PlanPicture>()> plan;
    Builder build;
    std::function<std::string(const SystemModel&)> check;
    std::function<std::string(const Stream&)> streamCheck = {};
    std::function<void(StreamOptions&)> tune = {};
};

// Results and flushes of a model run
struct Outcome {
    std::vector<CtuResult>    results;
    std::vector<FlushMessage> flushes;
    std::map<int, int>        statuses;
    std::map<int, uint32_t>   registers;
    int flagged[4] = {0, 0, 0, 0};
    int candidates = 0;
    int cus        = 0;
};

Outcome outcome(const SystemModel& model)
{
    Outcome out;
    for (const OutMessage& message : model.messages()) {
        if (message.type == MSG_FLUSH) {
            out.flushes.push_back(unpack_flush(message.beats[0]));
            continue;
        }
        if (message.type == MSG_REG_DATA) {
            int address;
            uint32_t data;
            unpack_reg_beat(message.beats[0], address, data);
            out.registers[address] = data;
            continue;
        }
        CtuResult result;
        if (message.type != MSG_RESULT || !unpack_result(message.beats, result))
            continue;
        ++out.statuses[result.status];
        for (const CuResult& cu : result.cus) {
            ++out.cus;
            for (const CandidateResult& cand : cu.candidates) {
                ++out.candidates;
                for (int bit = 0; bit < 4; ++bit)
                    out.flagged[bit] += cand.flags >> bit & 1;
            }
        }
        out.results.push_back(result);
    }
    return out;
}

bool has_flush(const Outcome& out, int reason)
{
    for (const FlushMessage& flush : out.flushes)
        if (flush.reason == reason)
            return true;
    return false;
}

std::string expect(bool condition, const std::string& what)
{
    return condition ? std::string() : what;
}

// Second CTU of picture k, for hooks
constexpr int kSecondCtu = 1;

std::map<std::string, Scenario> scenarios()
{
    std::map<std::string, Scenario> all;
    auto ld = [] { return low_delay_plan(4, "BBPB"); };

    all["ld_basic"] = {384, 256, 150, false, [] { return low_delay_plan(3, "BPB"); },
        [](Stream& stream) { run_from(stream, 0); },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] > 0 && out.statuses.size() == 1 && model.counters().costedCandidates > 0 &&
                              out.flagged[0] > 0,
                          "only good CTUs, with costed and wrong-reference candidates");
        }};

    all["ra_basic"] = {256, 128, 150, false, random_access_plan,
        [](Stream& stream) { run_from(stream, 0); },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            int sbtmvp = 0, constructed = 0;
            for (const CtuResult& result : out.results)
                if (result.pictureNumber == 3 || result.pictureNumber == 4)
                    for (const CuResult& cu : result.cus)
                        for (const CandidateResult& cand : cu.candidates) {
                            sbtmvp += cand.type == CAND_SBTMVP;
                            constructed += cand.type == CAND_CONSTRUCTED;
                        }
            return expect(out.statuses[ST_GOOD] > 0 && out.statuses.size() == 1 && sbtmvp > 0 && constructed > 0,
                          "only good CTUs, SbTMVP and constructed candidates in POC 1 and 3");
        },
        // The rules differ on bi-predicted entries of POC 2 whose lists
        // hold different vectors
        [](const Stream& stream) {
            const CodedPicture& col = stream.coded(2);
            int differing = 0, entries = 0;
            for (int gy = 0; gy < (col.height + 15) / 16; ++gy)
                for (int gx = 0; gx < col.width / 16; ++gx, ++entries) {
                    ColEntry entry = col.col_entry(gx, gy);
                    differing += entry.pf[0] && entry.pf[1] && entry.mv[0] != entry.mv[1];
                }
            return expect(differing * 10 >= entries, "a tenth of the POC 2 grid bi-predicted with differing lists");
        }};

    all["worst_case"] = {256, 128, 400, true, worst_plan,
        [](Stream& stream) { run_streaming(stream); },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            // CTUs cut by the picture edge may hold fewer CUs
            bool full = out.statuses.size() == 1 && out.statuses[ST_GOOD] > 0;
            size_t most = 0;
            for (const CtuResult& result : out.results) {
                most = std::max(most, result.cus.size());
                for (const CuResult& cu : result.cus) {
                    full &= cu.candidates.size() == 5;
                    for (const CandidateResult& cand : cu.candidates)
                        full &= cand.flags == 0;
                }
            }
            return expect(full && most == 64, "64 CUs per whole CTU, five costed candidates each, none flagged");
        }};

    all["clock_loss"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(-1, -1);
                    if (stage == AFTER_LUMA + 2) {
                        stream.writer().clock_stop(200);
                        return int(END_PICTURE);
                    }
                    return int(GO_ON);
                });
                if (!done)
                    recover_after_flush(stream, k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(has_flush(out, FLUSH_CLOCK_LOST) && out.flushes.size() == 1 && out.statuses[ST_FLUSHED] == 1 &&
                              out.statuses[ST_GOOD] == 9,
                          "one FLUSH for the lost clock, one flushed CTU, 9 good");
        }};

    all["crc_burst"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(-1, -1);
                    if (stage >= AFTER_JOBS && stage < AFTER_LUMA + 7)
                        stream.writer().corrupt_next();
                    return stage == AFTER_LUMA + 7 ? int(END_PICTURE) : int(GO_ON);
                });
                if (!done)
                    recover_after_flush(stream, k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(has_flush(out, FLUSH_CRC_BURST) && out.flushes.size() == 1 && out.statuses[ST_FLUSHED] == 1 &&
                              out.registers[REG_BAD_FRAMES] == 4 && out.registers[REG_FLUSH_REASON] == FLUSH_CRC_BURST,
                          "one FLUSH for the CRC burst and one flushed CTU");
        }};

    all["bad_frame_ctu"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                stream.send_picture(k, [&](int ctu, int stage) {
                    if ((ctu == 0 && stage == AFTER_LUMA + 3) || (ctu == 1 && stage == BEFORE_HEADER))
                        stream.writer().corrupt_next();
                    return int(GO_ON);
                });
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            int named = 0, unnamed = 0;
            for (const CtuResult& result : out.results)
                if (result.status == ST_DROPPED)
                    (result.pictureNumber == 2 ? named : unnamed) += 1;
            return expect(named == 1 && unnamed == 1 && out.statuses[ST_GOOD] == 6 && out.registers[REG_BAD_FRAMES] == 2 &&
                              out.registers[REG_SEQ_GAPS] == 2 && out.registers[REG_CTU_DROPPED] == 2,
                          "one CTU dropped after its header, one whose header was lost, 6 good");
        }};

    all["bad_frame_ref"] = {384, 256, 50, false, ld,
        [](Stream& stream) {
            stream.beforeBlock = [&](int poc, size_t block) {
                if (poc == 1 && block == 200)
                    stream.writer().corrupt_next();
            };
            run_from(stream, 0);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            int flaggedRow1 = 0, flaggedRow0 = 0;
            for (const CtuResult& result : out.results)
                for (const CuResult& cu : result.cus)
                    for (const CandidateResult& cand : cu.candidates)
                        if (cand.flags & RF_NOT_STORED)
                            (result.ctuY == 1 ? flaggedRow1 : flaggedRow0) += 1;
            return expect(out.statuses[ST_GOOD] == 24 && flaggedRow1 > 0 && flaggedRow0 == 0 &&
                              out.registers[REG_BLOCK_DROPPED] == 1,
                          "rows-not-stored flags in CTU row 1 only");
        }};

    // The CTU grant cannot pass the end of picture 1 while the other bank
    // is not loaded, so the host times out and sends PICTURE_START again.
    all["lost_picture_start"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                stream.writer().settle(0, stream.params(k).bank);
                stream.writer().lose_next();
                stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(k)));
                stream.writer().wait(300);
                stream.send_picture(k);
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 8 && out.statuses.size() == 1 && out.registers[REG_SEQ_GAPS] == 1,
                          "8 good CTUs and one sequence gap after the PICTURE_START is sent again");
        }};

    all["lost_last_frame"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2 && k != 4)
                    return false;
                stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu == 1 && stage == AFTER_LUMA + 6)
                        stream.writer().lose_next();
                    return int(GO_ON);
                });
                stream.send_reference(k);
                return true;
            });
            stream.writer().idle(8);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_DROPPED] == 2 && out.statuses[ST_GOOD] == 6 && out.registers[REG_CTU_DROPPED] == 2,
                          "two CTUs dropped for their lost last frame, 6 good");
        }};

    all["slot_rewrite_in_use"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 3)
                    return false;
                int slot = stream.slot_of_poc(2);
                std::vector<Beats> blocks;
                stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(1 << slot, -1);
                    if (stage == AFTER_JOBS) {
                        blocks = stream.reference_blocks(2, slot);
                        stream.send_blocks(blocks, 0, 1);
                    }
                    if (stage == AFTER_LUMA + 7)
                        stream.send_blocks(blocks, 1, blocks.size());
                    return int(GO_ON);
                });
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool only = true;
            int flagged = 0;
            for (const CtuResult& result : out.results)
                for (const CuResult& cu : result.cus)
                    for (const CandidateResult& cand : cu.candidates)
                        if (cand.flags & RF_NOT_STORED) {
                            ++flagged;
                            only &= result.pictureNumber == 3 && result.ctuX == 1;
                        }
            return expect(out.statuses[ST_GOOD] == 8 && flagged > 0 && only,
                          "rows-not-stored flags in the CTU that was using the slot only");
        }};

    all["missing_ref_rows"] = {384, 256, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k == 2)
                    return true;
                if (k != 1)
                    return false;
                stream.send_picture(1);
                stream.send_reference(1, 180, 256, [&] {
                    stream.code(2);
                    stream.send_picture(2);
                });
                stream.send_reference(2);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            int flaggedRow1 = 0, flaggedElsewhere = 0;
            for (const CtuResult& result : out.results)
                for (const CuResult& cu : result.cus)
                    for (const CandidateResult& cand : cu.candidates)
                        if (cand.flags & RF_NOT_STORED)
                            (result.pictureNumber == 2 && result.ctuY == 1 ? flaggedRow1 : flaggedElsewhere) += 1;
            return expect(out.statuses[ST_GOOD] == 24 && flaggedRow1 > 0 && flaggedElsewhere == 0,
                          "rows-not-stored flags in CTU row 1 of POC 2 only");
        }};

    all["picture_change_queued"] = {256, 128, 50, false, random_access_plan,
        [](Stream& stream) {
            for (int k = 0; k < stream.pictures(); ++k) {
                stream.code(k);
                if (k == 2) {
                    stream.reserve(2);
                    stream.send_picture(k, [&](int ctu, int stage) {
                        if (ctu != kSecondCtu)
                            return int(GO_ON);
                        if (stage == AFTER_HEADER) {
                            PicParams stray = stream.params(2);
                            stray.pictureNumber = 0x77;
                            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stray));
                        }
                        if (stage == AFTER_JOBS) {
                            stream.writer().settle(0, 1);
                            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(3)));
                        }
                        return int(GO_ON);
                    });
                    stream.send_reference(2);
                    continue;
                }
                if (k == 3) {
                    stream.send_picture(k, Hook(), false);
                    stream.send_reference(k);
                    continue;
                }
                if (k > 0)
                    stream.send_picture(k);
                stream.send_reference(k);
            }
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 8 && out.statuses.size() == 1 && out.registers[REG_PIC_REJECTED] == 1,
                          "8 good CTUs and one rejected picture start");
        }};

    all["idle_start"] = {256, 128, 50, false, [] { return low_delay_plan(2, "B"); },
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                stream.writer().idle(4000);
                stream.writer().wait(300);
                stream.send_picture(k);
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 4 && out.statuses.size() == 1, "4 good CTUs");
        }};

    all["realign"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu == kSecondCtu && stage == AFTER_LUMA + 3) {
                        stream.writer().train(kTrainingWords);
                        return int(END_NOW);
                    }
                    return int(GO_ON);
                });
                if (!done)
                    stream.send_picture(k);
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_DROPPED] == 1 && out.statuses[ST_GOOD] == 9 && out.flushes.empty(),
                          "one CTU dropped by the realignment, 9 good, no FLUSH");
        }};

    all["reset_rx"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu == kSecondCtu && stage == AFTER_LUMA + 2) {
                        stream.writer().reset("rx");
                        return int(END_PICTURE);
                    }
                    return int(GO_ON);
                });
                if (!done) {
                    stream.recover_training();
                    stream.send_picture(k);
                }
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_DROPPED] == 1 && out.statuses[ST_GOOD] == 9 && out.flushes.empty(),
                          "one CTU dropped by the receiver reset, 9 good, no FLUSH");
        }};

    auto flush_reset = [](const std::string& domain) {
        return [domain](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(-1, -1);
                    if (stage == AFTER_LUMA + 2) {
                        stream.writer().reset(domain);
                        return int(END_PICTURE);
                    }
                    return int(GO_ON);
                });
                if (!done)
                    recover_after_flush(stream, k);
                return true;
            });
        };
    };

    all["reset_core"] = {256, 128, 50, false, ld, flush_reset("core"),
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.flushes.size() == 1 && has_flush(out, FLUSH_CORE_RESET) && out.flushes[0].dropped == 0 &&
                              out.flushes[0].count == 1 && out.statuses[ST_GOOD] == 9 && out.statuses.size() == 1,
                          "one FLUSH for the core reset naming no CTU, 9 good");
        }};

    all["reset_tx"] = {256, 128, 50, false, ld, flush_reset("tx"),
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.flushes.size() == 1 && has_flush(out, FLUSH_TX_RESET) && out.flushes[0].dropped == 1 &&
                              out.statuses[ST_FLUSHED] == 1 && out.statuses[ST_GOOD] == 9,
                          "one FLUSH for the transmitter reset, one flushed CTU, 9 good");
        }};

    all["reset_sdram"] = {256, 128, 50, false, ld,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2 && k != 3)
                    return false;
                if (k == 3) {
                    stream.rewrite_live(3);
                    stream.send_picture(k);
                    stream.send_reference(k);
                    return true;
                }
                stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(-1, -1);
                    if (stage == AFTER_LUMA + 2)
                        stream.writer().reset("sdram");
                    return int(GO_ON);
                });
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool onlySecond = true;
            int flagged = 0;
            for (const CtuResult& result : out.results)
                for (const CuResult& cu : result.cus) {
                    bool lost = result.pictureNumber == 2 && result.ctuX == 1;
                    for (const CandidateResult& cand : cu.candidates) {
                        flagged += (cand.flags & RF_NOT_STORED) != 0;
                        onlySecond &= lost == ((cand.flags & RF_NOT_STORED) != 0);
                    }
                }
            return expect(out.statuses[ST_GOOD] == 8 && out.flushes.empty() && flagged > 0 && onlySecond,
                          "every candidate of the CTU in flight flagged, no other, no FLUSH");
        }};

    return all;
}

// ---- protocol model counterexamples -------------------------------
// Each follows tests/cases/cx_NAME/scenario.txt. Where the scenario
// lets an outcome depend on timing, the event is moved inside the CTU
// message, so that the model gives one outcome.

PlanPicture p_picture(int poc, std::initializer_list<int> l0)
{
    PlanPicture picture;
    picture.setup.poc    = poc;
    picture.setup.sliceP = true;
    for (int ref : l0)
        picture.setup.refPoc[0][picture.setup.numRef[0]++] = ref;
    picture.colFromL0 = true;
    return picture;
}

PlanPicture intra_at(int poc)
{
    PlanPicture picture = intra_picture();
    picture.setup.poc = poc;
    return picture;
}

void send_whole(Stream& stream, int k, int slot)
{
    std::vector<Beats> blocks = stream.reference_blocks(k, slot);
    stream.send_blocks(blocks, 0, blocks.size());
}

// Candidates with the rows-not-stored flag, per picture number and CTU
std::map<std::pair<int, int>, std::pair<int, int>> stored_flags(const Outcome& out)
{
    std::map<std::pair<int, int>, std::pair<int, int>> counts;
    for (const CtuResult& result : out.results)
        for (const CuResult& cu : result.cus)
            for (const CandidateResult& cand : cu.candidates) {
                auto& entry = counts[{result.pictureNumber, result.ctuY * 16 + result.ctuX}];
                ++entry.first;
                entry.second += (cand.flags & RF_NOT_STORED) != 0;
            }
    return counts;
}

bool all_flagged(const std::pair<int, int>& count) { return count.first > 0 && count.first == count.second; }
bool none_flagged(const std::pair<int, int>& count) { return count.first > 0 && count.second == 0; }

void add_counterexamples(std::map<std::string, Scenario>& all)
{
    all["cx_lost_first_block"] = {256, 128, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(8), intra_at(16), p_picture(17, {16}), p_picture(9, {8})}; },
        [](Stream& stream) {
            for (int k = 0; k < 4; ++k)
                stream.code(k);
            stream.assign(0, 1);
            stream.assign(1, 1);
            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(2)));
            std::vector<Beats> old = stream.reference_blocks(0, 1);
            stream.send_blocks(old, 0, 1);
            std::vector<Beats> lost = stream.reference_blocks(1, 1);
            stream.writer().lose_next();
            stream.send_blocks(lost, 0, 1);
            stream.send_blocks(lost, 1, lost.size());
            stream.send_picture(2, Hook(), false);
            stream.send_picture(3);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool flagged = out.results.size() == 4;
            for (const auto& [ctu, count] : stored_flags(out))
                flagged &= all_flagged(count);
            return expect(flagged && out.statuses[ST_GOOD] == 4, "every candidate of both pictures flagged");
        }};

    all["cx_fill_before_commit"] = {256, 128, 400, true,
        [] { return std::vector<PlanPicture>{intra_at(0), p_picture(4, {0}), p_picture(12, {4}), p_picture(13, {12})}; },
        [](Stream& stream) {
            for (int k = 0; k < 4; ++k)
                stream.code(k);
            stream.assign(0, 0);
            send_whole(stream, 0, 0);
            stream.assign(1, 2);
            send_whole(stream, 1, 2);
            stream.assign(2, 2);
            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(3)));
            std::vector<Beats> blocks = stream.reference_blocks(2, 2);
            stream.send_blocks(blocks, 0, 1);
            stream.send_blocks(blocks, 128, blocks.size());
            stream.send_blocks(blocks, 1, 128);
            stream.send_picture(3, Hook(), false);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool costed = out.results.size() == 2;
            for (const auto& [ctu, count] : stored_flags(out))
                costed &= none_flagged(count);
            return expect(costed && out.statuses[ST_GOOD] == 2, "both worst-case CTUs costed from POC 12");
        }};

    all["cx_flush_result_order"] = {256, 256, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(0), p_picture(1, {0})}; },
        [](Stream& stream) {
            stream.code(0);
            stream.code(1);
            stream.reserve(0);
            stream.send_picture(1, [](int ctu, int stage) {
                return ctu == 0 && stage == AFTER_LUMA + 7 ? int(END_PICTURE) : int(GO_ON);
            });
            stream.writer().wait(300);
            stream.send_picture(1, [&](int, int stage) {
                if (stage == AFTER_LUMA + 5)
                    return int(END_NOW);
                stream.writer().corrupt_next();
                return int(GO_ON);
            }, false, 1);
            stream.recover_training();
            stream.send_reference(0, 200, 256, [&] { stream.send_picture(1); });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool order = out.results.size() == 5 && out.flushes.size() == 1 && out.flushes[0].dropped == 0 &&
                         out.flushes[0].reason == FLUSH_CRC_BURST;
            for (size_t i = 0; order && i < 5; ++i) {
                int flagged = 0, total = 0;
                for (const CuResult& cu : out.results[i].cus)
                    for (const CandidateResult& cand : cu.candidates) {
                        ++total;
                        flagged += (cand.flags & RF_NOT_STORED) != 0;
                    }
                bool stored = i == 1 || i == 2;
                order &= out.results[i].index == static_cast<int>(i == 0 ? 0 : i - 1) && total > 0 &&
                         (stored ? flagged == 0 : flagged == total);
            }
            return expect(order, "one flagged RESULT, FLUSH, then two costed and two flagged RESULTs in order");
        }};

    all["cx_stale_fill_waits"] = {256, 128, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(0), p_picture(2, {0}), p_picture(3, {2}), p_picture(6, {2})}; },
        [](Stream& stream) {
            for (int k = 0; k < 4; ++k)
                stream.code(k);
            stream.assign(0, 0);
            send_whole(stream, 0, 0);
            stream.assign(1, 3);
            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(2)));
            send_whole(stream, 1, 3);
            stream.send_picture(2, [&](int ctu, int stage) {
                if (ctu == 0 && stage == AFTER_JOBS) {
                    std::vector<Beats> lost = stream.reference_blocks(3, 3);
                    stream.writer().lose_next();
                    stream.send_blocks(lost, 0, 1);
                    stream.writer().lose_next();
                    stream.send_blocks(lost, 1, 2);
                    stream.send_blocks(lost, 2, 128);
                }
                return int(GO_ON);
            }, false);
        },
        // The lost blocks also drop the open CTU message by their
        // sequence gap, and the next CTU finds slot 3 restarted.
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            bool right = out.results.size() == 2 && out.results[0].status == ST_DROPPED &&
                         out.results[1].status == ST_GOOD && all_flagged(counts[{2, 1}]);
            return expect(right && out.registers[REG_SEQ_GAPS] == 1,
                          "CTU (0, 0) dropped by the gap, CTU (1, 0) flagged after the rows of POC 6");
        }};

    all["cx_retag_in_flight"] = {512, 128, 50, false,
        [] {
            return std::vector<PlanPicture>{intra_at(0), p_picture(3, {0}), p_picture(4, {3}), p_picture(7, {3}),
                                            p_picture(8, {7})};
        },
        [](Stream& stream) {
            for (int k = 0; k < 5; ++k)
                stream.code(k);
            stream.assign(0, 0);
            send_whole(stream, 0, 0);
            stream.assign(1, 1);
            send_whole(stream, 1, 1);
            std::vector<Beats> blocks = stream.reference_blocks(3, 1);
            stream.send_picture(2, [&](int ctu, int stage) {
                if (ctu == 1 && stage == BEFORE_HEADER)
                    stream.writer().settle(-1, -1);
                if (ctu == 1 && stage == AFTER_HEADER)
                    stream.send_blocks(blocks, 0, 100);
                if (ctu == 2 && stage == AFTER_HEADER)
                    stream.send_blocks(blocks, 100, blocks.size());
                return int(GO_ON);
            });
            stream.assign(3, 1);
            stream.send_picture(4);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            bool right = counts.size() == 8 && none_flagged(counts[{2, 0}]) && all_flagged(counts[{2, 1}]) &&
                         all_flagged(counts[{2, 2}]) && all_flagged(counts[{2, 3}]);
            for (int x = 0; x < 4; ++x)
                right &= none_flagged(counts[{4, x}]);
            return expect(right && out.statuses[ST_GOOD] == 8,
                          "CTU (0, 0) costed, the CTUs after the retag flagged, POC 8 costed from POC 7");
        }};

    all["cx_rewrite_during_fill"] = {256, 128, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(0), p_picture(1, {0}), p_picture(20, {0})}; },
        [](Stream& stream) {
            for (int k = 0; k < 3; ++k)
                stream.code(k);
            stream.assign(0, 0);
            send_whole(stream, 0, 0);
            std::vector<Beats> blocks = stream.reference_blocks(2, 0);
            stream.send_picture(1, [&](int ctu, int stage) {
                if (ctu == 1 && stage == BEFORE_HEADER)
                    stream.writer().settle(-1, -1);
                if (ctu == 1 && stage == AFTER_HEADER)
                    stream.send_blocks(blocks, 0, 128);
                return int(GO_ON);
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            return expect(counts.size() == 2 && none_flagged(counts[{1, 0}]) && all_flagged(counts[{1, 1}]),
                          "CTU (0, 0) costed and CTU (1, 0) flagged by the rewrite");
        }};
}

// ---- full-length loads --------------------------------------------
// Random access with both lists on every CU: POC 4 refers to POC 0 in
// both lists, and POC 2 to POC 0 and 4. Each picture's collocated
// picture is the list-1 reference.
std::vector<PlanPicture> worst_bi_plan()
{
    std::vector<PlanPicture> plan{intra_picture()};
    const int rows[2][3] = {{4, 0, 0}, {2, 0, 4}};
    for (const auto& row : rows) {
        PlanPicture picture;
        picture.setup.poc       = row[0];
        picture.setup.numRef[0] = 1;
        picture.setup.numRef[1] = 1;
        picture.setup.refPoc[0][0] = row[1];
        picture.setup.refPoc[1][0] = row[2];
        plan.push_back(picture);
    }
    return plan;
}

void add_rate_loads(std::map<std::string, Scenario>& all)
{
    // Every candidate costs both lists, so 64 CUs over twice the CTU
    // area give the worst CTU of 327,680 interpolated samples, as the
    // four-times area of worst_case does with one list.
    all["worst_case_bi"] = {256, 128, 200, true, worst_bi_plan,
        [](Stream& stream) { run_streaming(stream); },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool full = out.statuses.size() == 1 && out.statuses[ST_GOOD] > 0;
            size_t most = 0;
            for (const CtuResult& result : out.results) {
                most = std::max(most, result.cus.size());
                for (const CuResult& cu : result.cus) {
                    full &= cu.candidates.size() == 5;
                    for (const CandidateResult& cand : cu.candidates)
                        full &= cand.flags == 0 && cand.dir == 3;
                }
            }
            return expect(full && most == 64, "64 CUs per whole CTU, five bi-predicted candidates each, none flagged");
        },
        {},
        [](StreamOptions& options) {
            options.field.biPercent    = 100;
            options.field.intraPercent = 0;
            options.trials.worstPercent = 200;
        }};
}

void add_recovery_cases(std::map<std::string, Scenario>& all);
void add_grant_cases(std::map<std::string, Scenario>& all);
void add_latency_cases(std::map<std::string, Scenario>& all);

// ---- trained receiver, bit level ----------------------------------
// These cases run at bit level with the host line settings of the
// runner. The model holds no receiver registers and reads them as 0.
constexpr int kRxStatus     = 0x0050;
constexpr int kRxTrainFails = 0x0054;
constexpr int kRxDrift      = 0x0058;
constexpr int kRxTapsLow    = 0x005C;
constexpr int kRxTapsHigh   = 0x0060;
constexpr int kRxEyes       = 0x0064;

void read_receiver(Stream& stream)
{
    stream.writer().settle(-1, -1);
    for (int address : {kRxStatus, kRxTrainFails, kRxDrift, kRxTapsLow, kRxTapsHigh, kRxEyes})
        stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(address)});
}

// PICTURE_START of picture k again and again, as traffic that needs no
// grant and yields no message while the host's phase moves. A host
// that stops in the middle of it trains and sends the picture start
// again in any case.
void repeat_picture_start(Stream& stream, int k, double untilUs)
{
    while (stream.writer().now() < untilUs)
        stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(k)));
}

// Times in the comments count from the end of the first training run,
// as the testbench's line settings do
void note_time(Stream& stream, double begin, const std::string& what)
{
    char text[96];
    std::snprintf(text, sizeof text, "%s at %.1f us", what.c_str(), stream.writer().now() - begin);
    stream.writer().comment(text);
}

void add_receiver_cases(std::map<std::string, Scenario>& all)
{
    auto three = [] { return low_delay_plan(2, "B"); };

    all["rx_clock_return"] = {256, 128, 50, false, three,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 1)
                    return false;
                bool done = stream.send_picture(k, [&](int ctu, int stage) {
                    if (ctu != kSecondCtu)
                        return int(GO_ON);
                    if (stage == BEFORE_HEADER)
                        stream.writer().settle(-1, -1);
                    if (stage == AFTER_LUMA + 2) {
                        stream.writer().clock_stop(200);
                        return int(END_PICTURE);
                    }
                    return int(GO_ON);
                });
                if (done)
                    return true;

                // The host reads LINK_STATE right after training, so the
                // first frame after the return follows the training run.
                stream.recover_training();
                stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(REG_LINK_STATE)});
                stream.rewrite_live(k);
                stream.send_picture(k);
                stream.send_reference(k);
                return true;
            });
            read_receiver(stream);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(has_flush(out, FLUSH_CLOCK_LOST) && out.flushes.size() == 1 && out.statuses[ST_FLUSHED] == 1 &&
                              out.statuses[ST_GOOD] == 5,
                          "one FLUSH for the lost clock, one flushed CTU, 5 good");
        }};

    all["rx_wander"] = {256, 128, 50, false, [] { return low_delay_plan(10, "BBPB"); },
        [](Stream& stream) {
            run_from(stream, 0);
            read_receiver(stream);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 20 && out.statuses.size() == 1 && out.flushes.empty(),
                          "20 good CTUs and no FLUSH");
        }};

    // Frames run while the host's phase ramps a lane to the end of its
    // range, and after the link error the host trains, rewrites its
    // slot and sends the picture, as after any FLUSH.
    all["rx_range_end"] = {256, 128, 50, false, three,
        [](Stream& stream) {
            double begin = stream.writer().now();
            stream.code(0);
            stream.send_reference(0);
            stream.code(1);
            note_time(stream, begin, "ramp traffic");
            repeat_picture_start(stream, 1, begin + 1150.0);
            note_time(stream, begin, "recovery");
            recover_after_flush(stream, 1);
            run_from(stream, 2);
            read_receiver(stream);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 4 && out.statuses.size() == 1 && out.flushes.empty(),
                          "4 good CTUs and no FLUSH in the model");
        }};

    // The host's clock runs off frequency under a stream of frames, and
    // the receiver's registers are read right after the training that
    // follows the drift alarm.
    all["rx_drift"] = {256, 128, 50, false, three,
        [](Stream& stream) {
            double begin = stream.writer().now();
            stream.code(0);
            repeat_picture_start(stream, 0, begin + 600.0);
            note_time(stream, begin, "recovery");
            stream.recover_training();
            read_receiver(stream);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.results.empty() && out.flushes.empty() && out.registers[REG_BAD_FRAMES] == 0,
                          "no result, no FLUSH and no bad frame in the model");
        }};

    // A long training run while one pair's eye is closed, then a normal
    // one once it has opened
    all["rx_narrow_eye"] = {256, 128, 50, false, three,
        [](Stream& stream) {
            double begin = stream.writer().now();
            stream.writer().wait(20);
            note_time(stream, begin, "narrow-eye training");
            stream.writer().train(3000);
            note_time(stream, begin, "end of narrow-eye training");
            stream.writer().idle(8);
            stream.recover_training();
            run_from(stream, 0, [&](int k) { return k > 1; });
            read_receiver(stream);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.statuses[ST_GOOD] == 2 && out.statuses.size() == 1, "2 good CTUs");
        }};

    // Eight clock stops, after each of which the host comes back with a
    // phase moved on by a fixed step, trains and reads the receiver
    all["rx_phase_steps"] = {256, 128, 50, false, three,
        [](Stream& stream) {
            for (int step = 0; step < 8; ++step) {
                stream.writer().clock_stop(kMinClockStopUs);
                stream.recover_training();
                for (int address : {kRxStatus, kRxTapsLow, kRxTapsHigh, kRxEyes})
                    stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(address)});
                stream.writer().idle(16);
            }
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(out.flushes.size() == 8 && out.registers.count(kRxEyes) == 1,
                          "eight FLUSHes for the clock stops and the receiver read after each");
        }};
}

int usage()
{
    std::fprintf(stderr, "usage: sbm_gen NAME OUT_DIR [--width W] [--height H] [--area PERCENT] [--seed S]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 3)
        return usage();
    std::string name = argv[1];
    std::string outDir = argv[2];
    Options given;
    std::string command = "sbm_gen " + name;
    for (int i = 3; i < argc; i += 2) {
        if (i + 1 >= argc)
            return usage();
        std::string key = argv[i];
        long value = std::strtol(argv[i + 1], nullptr, 10);
        if (key == "--width")
            given.width = static_cast<int>(value);
        else if (key == "--height")
            given.height = static_cast<int>(value);
        else if (key == "--area")
            given.area = static_cast<int>(value);
        else if (key == "--seed")
            given.seed = static_cast<uint64_t>(value);
        else
            return usage();
        command += " " + key + " " + argv[i + 1];
    }

    std::map<std::string, Scenario> all = scenarios();
    add_counterexamples(all);
    add_rate_loads(all);
    add_recovery_cases(all);
    add_grant_cases(all);
    add_latency_cases(all);

    add_receiver_cases(all);
    auto found = all.find(name);
    if (found == all.end()) {
        std::fprintf(stderr, "sbm_gen: unknown scenario %s\n", name.c_str());
        return 2;
    }
    const Scenario& scenario = found->second;
    StreamOptions options = stream_options(given, scenario.width, scenario.height, scenario.area, 1);
    if (options.width % 64 || options.width < 128 || options.width > 1920 || options.height % 8 ||
        options.height < 8 || options.height > 1088) {
        std::fprintf(stderr, "sbm_gen: picture size must be a multiple of 64 by 8, 128x8 to 1920x1088\n");
        return 2;
    }
    options.trials.worstCase = scenario.worst;
    if (scenario.worst) {
        options.field.refZeroPercent = 100;
        options.field.intraPercent   = 4;
    }
    if (scenario.tune)
        scenario.tune(options);

    Stream stream(options, scenario.plan());
    start_link(stream);
    scenario.build(stream);

    // Error counters, read once nothing is in flight
    stream.writer().settle(-1, -1);
    const int counters[] = {REG_BAD_FRAMES, REG_SEQ_GAPS, REG_CTU_DROPPED, REG_BLOCK_DROPPED,
                            REG_UNKNOWN_PIC, REG_PIC_REJECTED, REG_FLUSH_COUNT, REG_FLUSH_REASON};
    for (int address : counters)
        stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(address)});
    stream.writer().idle(16);

    // The model must accept the stream and show what the scenario is for
    std::string error;
    SystemModel model;
    if (!model.run(stream.writer().events(), error)) {
        std::fprintf(stderr, "sbm_gen: %s: model refused the stream: %s\n", name.c_str(), error.c_str());
        return 1;
    }
    std::string miss = scenario.check(model);
    if (miss.empty() && scenario.streamCheck)
        miss = scenario.streamCheck(stream);
    if (!miss.empty()) {
        std::fprintf(stderr, "sbm_gen: %s: scenario check failed: expected %s\n", name.c_str(), miss.c_str());
        Outcome out = outcome(model);
        for (const CtuResult& result : out.results) {
            int flags = 0;
            for (const CuResult& cu : result.cus)
                for (const CandidateResult& cand : cu.candidates)
                    flags |= cand.flags;
            std::fprintf(stderr, "  result index %d picture %d ctu (%d, %d) status %d cus %zu flags %x\n", result.index,
                         result.pictureNumber, result.ctuX, result.ctuY, result.status, result.cus.size(), flags);
        }
        for (const FlushMessage& flush : out.flushes)
            std::fprintf(stderr, "  flush reason %d dropped %d count %d\n", flush.reason, flush.dropped, flush.count);
        return 1;
    }

    std::error_code made;
    std::filesystem::create_directories(outDir, made);
    std::string path = outDir + "/host.txt";
    FILE* out = std::fopen(path.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "sbm_gen: cannot write %s\n", path.c_str());
        return 1;
    }
    std::fprintf(out, "# generated by %s\n", command.c_str());
    for (const HostEvent& event : stream.writer().events())
        std::fprintf(out, "%s\n", format_host_event(event).c_str());
    if (std::fclose(out) != 0) {
        std::fprintf(stderr, "sbm_gen: write failed on %s\n", path.c_str());
        return 1;
    }
    return 0;
}

// ---- recovery and credit cases ------------------------------------
namespace {

void corrupt_burst(Stream& stream, int frames)
{
    for (int i = 0; i < frames; ++i) {
        stream.writer().corrupt_next();
        stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(REG_ID)});
    }
}

// One CTU period at 8,100 CTUs a second
constexpr double kCtuPeriodUs = 1.0e6 / 8100.0;

void add_recovery_cases(std::map<std::string, Scenario>& all)
{
    // The SDRAM reset keeps every block buffer busy for about 100 us,
    // and the credits restart at 8 after the CRC burst, so the first
    // block of POC 1 waits in the store manager's input slice for a
    // buffer when the lost clock flushes.
    all["flush_held_block"] = {256, 128, 50, false, [] { return low_delay_plan(2, "B"); },
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                stream.writer().comment("plusarg +held_cuts=1");
                stream.writer().settle(-1, -1);
                stream.writer().reset("sdram");
                std::vector<Beats> early = stream.reference_blocks(0, stream.slot_of_poc(0));
                stream.send_blocks(early, 0, 8);
                corrupt_burst(stream, 8);
                stream.recover_training();

                std::vector<Beats> held = stream.reference_blocks(1, stream.slot_of_poc(1));
                stream.send_blocks(held, 0, 1);
                stream.writer().idle(64);
                stream.writer().clock_stop(200);

                stream.recover_training();
                stream.rewrite_live(2);
                stream.send_picture(2);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            bool right = out.flushes.size() == 2 && out.flushes[0].reason == FLUSH_CRC_BURST &&
                         out.flushes[1].reason == FLUSH_CLOCK_LOST && out.statuses[ST_GOOD] == 4 &&
                         out.statuses.size() == 1;
            for (int x = 0; x < 2; ++x)
                right &= none_flagged(counts[{2, x}]);
            return expect(right, "FLUSHes for the CRC burst and the lost clock, POC 2 costed from the resent slots");
        }};

    // POC 1 is written while its own worst CTUs cost. After each CTU
    // message the blocks fill the rest of a CTU period on the link, 9,877
    // words at 80 MHz, so CTU messages and blocks use the whole link.
    all["ref_full_rate"] = {512, 128, 400, true, worst_plan,
        [](Stream& stream) {
            stream.code(0);
            stream.send_reference(0);
            stream.code(1);
            int slot = stream.reserve(1);
            std::vector<Beats> blocks = stream.reference_blocks(1, slot);
            stream.writer().settle(1 << slot, -1);
            size_t sent = 0;
            double start = 0;
            stream.send_picture(1, [&](int, int stage) {
                if (stage == BEFORE_HEADER)
                    start = stream.writer().now();
                if (stage != AFTER_LUMA + kLumaFrames - 1)
                    return int(GO_ON);
                while (sent < blocks.size() && stream.writer().now() - start < kCtuPeriodUs) {
                    stream.send_blocks(blocks, sent, sent + 1);
                    ++sent;
                }
                return int(GO_ON);
            });
            stream.send_blocks(blocks, sent, blocks.size());
            stream.code(2);
            stream.send_picture(2);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            bool right = out.statuses[ST_GOOD] == 8 && out.statuses.size() == 1 && counts.size() == 8;
            for (int x = 0; x < 4; ++x)
                right &= none_flagged(counts[{2, x}]);
            return expect(right && out.registers[REG_BAD_FRAMES] == 0 && out.registers[REG_BLOCK_DROPPED] == 0,
                          "8 good worst CTUs, POC 2 costed from POC 1 with no flag, no bad frame or dropped block");
        }};

    // A CRC burst flushes between two pictures, with no CTU in flight.
    // After training the host rewrites the live slots and goes on with
    // the next picture, in the other parameter bank, from its
    // PICTURE_START. Its third and fourth CTUs show whether the windows
    // were fetched for that picture.
    all["flush_between_pictures"] = {512, 128, 50, false, [] { return low_delay_plan(2, "B"); },
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k != 2)
                    return false;
                stream.writer().settle(-1, -1);
                corrupt_burst(stream, 8);
                stream.recover_training();
                stream.rewrite_live(2);
                stream.send_picture(2);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            std::map<std::pair<int, int>, std::pair<int, int>> counts = stored_flags(out);
            bool right = out.flushes.size() == 1 && out.flushes[0].reason == FLUSH_CRC_BURST &&
                         out.flushes[0].dropped == 0 && out.statuses[ST_GOOD] == 8 && out.statuses.size() == 1;
            for (int x = 0; x < 4; ++x)
                right &= none_flagged(counts[{2, x}]);
            return expect(right, "one FLUSH naming no CTU, POC 2 costed from the rewritten slots");
        }};

    // Each costed picture starts after a long idle gap, and its two worst
    // CTUs follow as fast as the grants allow.
    all["idle_start_worst"] = {256, 128, 400, true, worst_plan,
        [](Stream& stream) {
            run_from(stream, 0, [&](int k) {
                if (k == 0)
                    return false;
                stream.writer().idle(4000);
                stream.writer().wait(300);
                stream.send_picture(k);
                stream.send_reference(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool full = out.statuses[ST_GOOD] == 4 && out.statuses.size() == 1;
            for (const CtuResult& result : out.results) {
                full &= result.cus.size() == 64;
                for (const CuResult& cu : result.cus) {
                    full &= cu.candidates.size() == 5;
                    for (const CandidateResult& cand : cu.candidates)
                        full &= cand.flags == 0;
                }
            }
            return expect(full, "4 good CTUs of 64 CUs, five costed candidates each, none flagged");
        }};

    // A B picture caching both lists starts once the devices have long
    // been idle, so its first grant waits for three strips of each list
    // and every later grant for the strips of one CTU step. Its worst
    // CTUs cost longer than a fill, so each fill starts at the RESULT
    // that frees its slot. The comparison checks the grant times.
    all["fill_rate"] = {640, 160, 200, true, [] { return low_delay_plan(1, "B"); },
        [](Stream& stream) {
            stream.writer().comment("compare --fill-rate");
            run_from(stream, 0, [&](int k) {
                if (k == 0)
                    return false;
                stream.writer().idle(4000);
                stream.writer().wait(300);
                stream.send_picture(k);
                return true;
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool right = out.statuses[ST_GOOD] == 10 && out.statuses.size() == 1 && out.flushes.empty();
            for (const CtuResult& result : out.results)
                for (const CuResult& cu : result.cus)
                    for (const CandidateResult& cand : cu.candidates)
                        right &= cand.flags == 0;
            return expect(right, "10 good CTUs of one B picture, none flagged, no FLUSH");
        },
        {},
        [](StreamOptions& options) {
            options.field.biPercent     = 100;
            options.field.intraPercent  = 0;
            options.trials.worstPercent = 200;
        }};
}

}  // namespace

// ---- grants, refetches and flush counts ---------------------------
namespace {

// Time after a PICTURE_START for both CTU grants of a picture whose rows
// are stored, with the SDRAM channels still starting after power-up
constexpr double kGrantWaitUs = 400.0;

PlanPicture b_picture(int poc, int ref0, int ref1)
{
    PlanPicture picture;
    picture.setup.poc       = poc;
    picture.setup.numRef[0] = 1;
    picture.setup.numRef[1] = 1;
    picture.setup.refPoc[0][0] = ref0;
    picture.setup.refPoc[1][0] = ref1;
    return picture;
}

// Good RESULTs with a costed candidate, as (picture, column) in order
std::vector<std::pair<int, int>> costed_ctus(const Outcome& out)
{
    std::vector<std::pair<int, int>> ctus;
    for (const CtuResult& result : out.results) {
        bool costed = false;
        for (const CuResult& cu : result.cus)
            for (const CandidateResult& cand : cu.candidates)
                costed |= cand.flags == 0;
        if (result.status == ST_GOOD && costed)
            ctus.emplace_back(result.pictureNumber, result.ctuX);
    }
    return ctus;
}

// Sweep of a bad frame across a RESULT: 21 steps of 8 words (100 ns)
// from 336 words (4.2 us) after the CTU's last input word
constexpr int  kRaceSteps      = 21;
constexpr long kRaceFirstWords = 336;
constexpr long kRaceStepWords  = 8;

HookAction after_ctu(int last, int ctu, int stage)
{
    return ctu == last && stage == AFTER_LUMA + kLumaFrames - 1 ? END_PICTURE : GO_ON;
}

void add_grant_cases(std::map<std::string, Scenario>& all)
{
    // The first CTU message after the power-up training loses its
    // header, or has it refused for its CRC, after its grant has come.
    // The counts drop it, and the picture in the other bank follows.
    auto first_header = [](bool lost) {
        return [lost](Stream& stream) {
            stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(REG_LINK_STATE)});
            stream.code(0);
            stream.send_reference(0);
            stream.code(2);
            stream.code(3);
            stream.send_picture(2, [&](int, int stage) {
                if (stage == BEFORE_HEADER) {
                    stream.writer().wait(kGrantWaitUs);
                    if (lost)
                        stream.writer().lose_next();
                    else
                        stream.writer().corrupt_next();
                }
                return int(GO_ON);
            });
            stream.send_picture(3);
        };
    };
    auto first_header_check = [](bool lost) {
        return [lost](const SystemModel& model) {
            Outcome out = outcome(model);
            std::vector<std::pair<int, int>> costed = costed_ctus(out);
            bool right = out.results.size() == 2 && out.results[0].status == ST_DROPPED && out.results[0].index == 0 &&
                         costed == std::vector<std::pair<int, int>>{{3, 0}} &&
                         out.registers[REG_CTU_DROPPED] == 1 &&
                         out.registers[lost ? REG_SEQ_GAPS : REG_BAD_FRAMES] == 1;
            return expect(right, "the first CTU message dropped by counts, the next picture's CTU costed");
        };
    };
    auto one_reference = [] {
        return std::vector<PlanPicture>{intra_at(0), p_picture(1, {0}), p_picture(2, {0}), p_picture(3, {0})};
    };
    all["grant_lost_header"] = {128, 64, 50, false, one_reference, first_header(true), first_header_check(true)};
    all["grant_bad_header"]  = {128, 64, 50, false, one_reference, first_header(false), first_header_check(false)};

    // Both banks are loaded before the first CTU after training, and the
    // two pictures cache different slots. With two CTUs a picture the
    // first CTU waits on a window of the other picture.
    all["grant_both_banks"] = {256, 64, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(0), intra_at(4), p_picture(2, {0}), p_picture(3, {4})}; },
        [](Stream& stream) {
            for (int k = 0; k < 4; ++k)
                stream.code(k);
            stream.send_reference(0);
            stream.send_reference(1);
            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(2)));
            stream.writer().frame(MSG_PICTURE_START, pack_picture_start(stream.params(3)));
            stream.send_picture(2, Hook(), false);
            stream.send_picture(3, Hook(), false);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(costed_ctus(out) == std::vector<std::pair<int, int>>{{2, 0}, {2, 1}, {3, 0}, {3, 1}},
                          "both CTUs of both pictures costed");
        },
        [](const Stream& stream) {
            return expect(stream.slot_of_poc(0) != stream.slot_of_poc(4), "the two pictures caching different slots");
        }};

    // A 1920x8 B picture. CTU (0, 0) is answered, and the next message,
    // sent on the grant made for CTU (1, 0), is CTU (9, 0).
    all["refetch_far_column"] = {1920, 8, 50, false,
        [] { return std::vector<PlanPicture>{intra_at(0), p_picture(4, {0}), b_picture(2, 0, 4)}; },
        [](Stream& stream) {
            for (int k = 0; k < 3; ++k)
                stream.code(k);
            stream.send_reference(0);
            stream.send_reference(1);
            stream.send_picture(2, [](int ctu, int stage) { return int(after_ctu(0, ctu, stage)); });
            stream.writer().settle(-1, -1);
            stream.send_picture(2, [](int ctu, int stage) { return int(after_ctu(9, ctu, stage)); }, false, 9);
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(costed_ctus(out) == std::vector<std::pair<int, int>>{{2, 0}, {2, 9}} &&
                              out.results.size() == 2,
                          "CTUs (0, 0) and (9, 0) costed");
        }};

    // A B picture is left after its CTU (0, 0), and the other bank's
    // picture starts on the next credit. The picture is 512 wide, so
    // that windows named ahead of the grants reach the strip buffers that
    // the next picture's first CTU needs.
    all["refetch_next_picture"] = {512, 64, 50, false,
        [] {
            return std::vector<PlanPicture>{intra_at(0), p_picture(4, {0}), b_picture(2, 0, 4), b_picture(3, 0, 4)};
        },
        [](Stream& stream) {
            for (int k = 0; k < 4; ++k)
                stream.code(k);
            stream.send_reference(0);
            stream.send_reference(1);
            stream.send_picture(2, [](int ctu, int stage) { return int(after_ctu(0, ctu, stage)); });
            stream.send_picture(3, [](int ctu, int stage) { return int(after_ctu(0, ctu, stage)); });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            return expect(costed_ctus(out) == std::vector<std::pair<int, int>>{{2, 0}, {3, 0}} &&
                              out.results.size() == 2,
                          "CTU (0, 0) of both pictures costed");
        }};

    // A CRC burst meets CTU (0, 0) while its lanes are busy, with the
    // next CTU message not started or open. The host waits for both
    // credits first, so no frame is held between the CTU's last word and
    // the burst.
    auto burst_while_costing = [](bool open) {
        return [open](Stream& stream) {
            stream.code(0);
            stream.send_reference(0);
            stream.code(1);
            stream.send_picture(1, [&](int ctu, int stage) {
                if (ctu == 0 && stage == BEFORE_HEADER)
                    stream.writer().wait(kGrantWaitUs);
                bool burst = open ? ctu == 1 && stage == AFTER_JOBS : ctu == 0 && stage == AFTER_LUMA + kLumaFrames - 1;
                if (!burst)
                    return int(GO_ON);
                corrupt_burst(stream, 8);
                return int(END_NOW);
            });
            stream.recover_training();
        };
    };
    auto burst_check = [](bool open) {
        return [open](const SystemModel& model) {
            Outcome out = outcome(model);
            int dropped = open ? 2 : 1;
            bool right = static_cast<int>(out.results.size()) == dropped && out.statuses[ST_FLUSHED] == dropped &&
                         out.flushes.size() == 1 && out.flushes[0].reason == FLUSH_CRC_BURST &&
                         out.flushes[0].dropped == dropped;
            return expect(right, open ? "CTUs 0 and 1 flushed, FLUSH naming 2" : "CTU 0 flushed, FLUSH naming 1");
        };
    };
    auto one_p = [] { return std::vector<PlanPicture>{intra_at(0), p_picture(1, {0})}; };
    all["flush_costing"]      = {256, 64, 50, false, one_p, burst_while_costing(false), burst_check(false)};
    all["flush_costing_open"] = {256, 64, 50, false, one_p, burst_while_costing(true), burst_check(true)};

    // CTU (0, 0) of a picture whose reference was never stored has
    // nothing to cost, so its RESULT follows its last input word within
    // microseconds. With a bad-frame run limit of 1, one bad REG_READ
    // frame flushes, and each step starts it 100 ns (8 words) later,
    // from 4.2 to 6.2 us after that word, across the RESULT's assembly.
    // The CTU is sent again after each training without a PICTURE_START,
    // which would have to wait out the result bound.
    all["flush_result_race"] = {128, 64, 10, false, one_p,
        [](Stream& stream) {
            stream.writer().comment("compare --flush-race");
            stream.writer().frame(MSG_REG_WRITE, Beats{pack_reg_write(REG_BAD_RUN_LIMIT, 1)});
            stream.code(0);
            stream.code(1);
            stream.assign(0, 0);
            for (int step = 0; step < kRaceSteps; ++step) {
                if (step > 0)
                    stream.recover_training();
                stream.send_picture(1, [&](int, int stage) {
                    if (stage != AFTER_LUMA + kLumaFrames - 1)
                        return int(GO_ON);
                    stream.writer().idle(kRaceFirstWords + kRaceStepWords * step);
                    stream.writer().corrupt_next();
                    stream.writer().frame(MSG_REG_READ, Beats{pack_reg_read(REG_ID)});
                    return int(END_NOW);
                }, step == 0);
            }
            stream.recover_training();
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool right = out.results.size() == kRaceSteps && out.flushes.size() == kRaceSteps &&
                         out.registers[REG_BAD_FRAMES] == kRaceSteps;
            for (const CtuResult& result : out.results) {
                right &= result.status == ST_GOOD && result.cus.size() == 4;
                for (const CuResult& cu : result.cus)
                    for (const CandidateResult& cand : cu.candidates)
                        right &= cand.flags == RF_NOT_STORED;
            }
            for (const FlushMessage& flush : out.flushes)
                right &= flush.reason == FLUSH_CRC_BURST && flush.dropped == 0;
            return expect(right, "21 RESULTs of 4 CUs with every candidate flagged, each before a FLUSH of "
                                 "reason 2 naming none");
        }};
}

}  // namespace

// ---- latency ------------------------------------------------------
namespace {

void add_latency_cases(std::map<std::string, Scenario>& all)
{
    // Three CTUs of a B picture, each of two 128x128 CUs with five
    // bi-predicted zero candidates (SbTMVP and affine off), or 327,680
    // interpolated samples, the most that the latency bound covers. CTU
    // (0, 0) waits for both grants, so that CTU (1, 0) follows it at
    // once, and CTU (2, 0) goes out on its grant. The second CUs of CTUs
    // (0, 0) and (1, 0) then run on one engine in turn, while the other
    // engine costs the first CU of the CTU after each.
    all["latency_ctu_behind"] = {384, 128, 50, false,
        [] {
            PlanPicture picture = b_picture(1, 0, 0);
            picture.colFromL0 = true;
            picture.sbtmvp    = false;
            picture.affine    = false;
            return std::vector<PlanPicture>{intra_at(0), picture};
        },
        [](Stream& stream) {
            // read round trips of the run that found the case
            stream.writer().comment("plusarg +sdram_a_round_trip_ns=5.58");
            stream.writer().comment("plusarg +sdram_b_round_trip_ns=5.07");
            stream.code(0);
            stream.send_reference(0);
            stream.code(1);
            stream.send_picture(1, [&](int ctu, int stage) {
                if (ctu == 0 && stage == BEFORE_HEADER)
                    stream.writer().wait(kGrantWaitUs);
                return int(GO_ON);
            });
        },
        [](const SystemModel& model) {
            Outcome out = outcome(model);
            bool right = out.results.size() == 3 && out.statuses[ST_GOOD] == 3;
            for (const CtuResult& result : out.results) {
                right &= result.cus.size() == 2;
                for (const CuResult& cu : result.cus) {
                    right &= cu.candidates.size() == 5;
                    for (const CandidateResult& cand : cu.candidates)
                        right &= cand.type == CAND_ZERO && cand.dir == 3 && cand.flags == 0;
                }
            }
            return expect(right, "3 good CTUs of two CUs, five costed bi-predicted zero candidates each");
        },
        {},
        [](StreamOptions& options) { options.trials.wholeCtuCus = 2; }};
}

}  // namespace
