// ===================================================================
// main.cpp : sbm_model command line
// ===================================================================
#include <cstdio>
#include <string>
#include <vector>

#include "link.h"
#include "system.h"

static int usage()
{
    std::fprintf(stderr,
                 "usage: sbm_model run CASE_DIR [OUT_DIR] [--block-sads]\n"
                 "       sbm_model frame host.txt words.txt\n");
    return 2;
}

int main(int argc, char** argv)
{
    if (argc < 2)
        return usage();
    std::string command = argv[1];
    std::string error;

    if (command == "run") {
        std::vector<std::string> dirs;
        bool blockSads = false;
        for (int i = 2; i < argc; ++i) {
            std::string arg = argv[i];
            if (arg == "--block-sads")
                blockSads = true;
            else if (arg.compare(0, 2, "--") == 0 || dirs.size() == 2)
                return usage();
            else
                dirs.push_back(arg);
        }
        if (dirs.empty())
            return usage();
        std::string caseDir = dirs[0];
        std::string outDir  = dirs.size() == 2 ? dirs[1] : caseDir;
        if (!sbm::run_case(caseDir, outDir, error, blockSads)) {
            std::fprintf(stderr, "sbm_model: %s: %s\n", caseDir.c_str(), error.c_str());
            return 1;
        }
        return 0;
    }
    if (command == "frame" && argc == 4) {
        if (!sbm::frame_host_file(argv[2], argv[3], error)) {
            std::fprintf(stderr, "sbm_model: %s\n", error.c_str());
            return 1;
        }
        return 0;
    }
    return usage();
}
