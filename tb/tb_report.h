// Testbench verdict
#pragma once

#include <cstdio>
#include <string>
#include <vector>

// Collects failure reasons for result.txt and notes for the log. Only the
// first reasons are kept, to avoid a flood from one broken interface.
class Report {
public:
    static constexpr size_t MAX_KEPT = 200;

    void fail(const std::string& reason) {
        ++failures_;
        if (reasons_.size() < MAX_KEPT) reasons_.push_back(reason);
        if (failures_ <= 20) std::fprintf(stderr, "tb: FAIL %s\n", reason.c_str());
    }

    void note(const std::string& text) {
        ++notes_;
        if (notes_ <= 20) std::fprintf(stderr, "tb: note %s\n", text.c_str());
        if (note_file_) std::fprintf(note_file_, "tb: %s\n", text.c_str());
    }

    // keep every note in the run's message file as well
    void set_note_file(std::FILE* file) { note_file_ = file; }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(reasons_, failures_, notes_);
    }

    bool failed() const { return failures_ != 0; }
    size_t failures() const { return failures_; }

    bool write(const std::string& path) const {
        std::FILE* file = std::fopen(path.c_str(), "w");
        if (!file) return false;
        std::fprintf(file, "%s\n", failed() ? "FAIL" : "PASS");
        for (const auto& reason : reasons_) std::fprintf(file, "%s\n", reason.c_str());
        if (failures_ > reasons_.size())
            std::fprintf(file, "%zu further failures not listed\n", failures_ - reasons_.size());
        return std::fclose(file) == 0;
    }

private:
    std::vector<std::string> reasons_;
    size_t failures_ = 0;
    size_t notes_ = 0;
    std::FILE* note_file_ = nullptr;
};
