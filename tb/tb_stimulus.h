// Stimulus file readers
#pragma once

#include <dirent.h>

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

constexpr int NUM_PORTS = 7;

struct FrameLine {
    int port = 0;
    int64_t time_ps = 0;
    std::vector<uint8_t> bytes;  // destination MAC through FCS
    int error_byte = -1;         // byte with RX_ER asserted, -1 for none
    int64_t line = 0;

    template <class Archive>
    void transfer(Archive& archive) {
        archive(port, time_ps, bytes, error_byte, line);
    }
};

enum class EventType {
    Sob, Eob, Choke, Error, Busy,
    TtcStop, TtcStart, OscStop, OscStart, RxcStop, RxcStart, End
};

struct EventLine {
    int64_t time_ps = 0;
    EventType type = EventType::End;
    int value = 0;  // level for CHOKE, ERROR and BUSY, port for RXC_*
    int line = 0;
};

struct ClockSettings {
    double ttc_ppm = 0.0;
    double osc_ppm = 0.0;
    double rxc_ppm[NUM_PORTS] = {};
    double rxc_drift[NUM_PORTS] = {};
};

struct Stimulus {
    uint64_t frame_count = 0;
    std::vector<EventLine> events;
    ClockSettings clocks;
    int64_t end_ps = -1;
};

namespace stimulus_detail {

inline bool parse_int(const std::string& text, int64_t& value) {
    if (text.empty()) return false;
    char* end = nullptr;
    errno = 0;
    long long parsed = std::strtoll(text.c_str(), &end, 10);
    if (errno != 0 || *end != '\0') return false;
    value = parsed;
    return true;
}

inline bool parse_real(const std::string& text, double& value) {
    if (text.empty()) return false;
    char* end = nullptr;
    errno = 0;
    value = std::strtod(text.c_str(), &end);
    return errno == 0 && *end == '\0' && std::isfinite(value);
}

inline int hex_digit(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

inline bool parse_hex(const std::string& text, std::vector<uint8_t>& bytes) {
    if (text.empty() || text.size() % 2 != 0) return false;
    bytes.resize(text.size() / 2);
    for (size_t i = 0; i < bytes.size(); ++i) {
        int high = hex_digit(text[2 * i]);
        int low = hex_digit(text[2 * i + 1]);
        if (high < 0 || low < 0) return false;
        bytes[i] = static_cast<uint8_t>(high << 4 | low);
    }
    return true;
}

inline std::vector<std::string> split(const std::string& line) {
    std::istringstream stream(line);
    std::vector<std::string> fields;
    std::string field;
    while (stream >> field) fields.push_back(field);
    return fields;
}

// Blank lines and lines starting with '#' carry nothing.
inline bool is_blank(const std::vector<std::string>& fields) {
    return fields.empty() || fields[0][0] == '#';
}

// Parse one line of frames.txt, false when it is malformed.
inline bool parse_frame(const std::vector<std::string>& fields, FrameLine& frame) {
    int64_t port = -1;
    bool ok = (fields.size() == 4 || fields.size() == 6) && fields[0] == "F" &&
              parse_int(fields[1], port) && port >= 0 && port < NUM_PORTS &&
              parse_int(fields[2], frame.time_ps) && frame.time_ps >= 0 &&
              parse_hex(fields[3], frame.bytes);
    frame.error_byte = -1;
    if (ok && fields.size() == 6) {
        int64_t byte = -1;
        ok = fields[4] == "ER" && parse_int(fields[5], byte) && byte >= 0 &&
             byte < static_cast<int64_t>(frame.bytes.size());
        frame.error_byte = static_cast<int>(byte);
    }
    frame.port = static_cast<int>(port);
    return ok;
}

}  // namespace stimulus_detail

// Reads frames one at a time from frames.txt, or from the pieces in
// frames/ in name order as if they were one file, so that a long run never
// holds its whole stimulus. The position can be saved and found again.
class FrameReader {
public:
    bool open(const std::string& dir, std::string& error) {
        files_.clear();
        std::string single = dir + "/frames.txt";
        if (std::ifstream(single)) {
            files_.push_back(single);
        } else if (DIR* folder = opendir((dir + "/frames").c_str())) {
            while (dirent* entry = readdir(folder)) {
                std::string name = entry->d_name;
                if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
                    files_.push_back(dir + "/frames/" + name);
            }
            closedir(folder);
            std::sort(files_.begin(), files_.end());
        }
        if (files_.empty()) {
            error = "missing input file frames.txt";
            return false;
        }
        file_index_ = 0;
        offset_ = 0;
        line_ = 0;
        std::fill(last_time_, last_time_ + NUM_PORTS, -1);
        return true;
    }

    // Next frame, false at the end or on an error, which is then not empty.
    bool next(FrameLine& frame, std::string& error) {
        using namespace stimulus_detail;
        std::string text;
        while (file_index_ < files_.size()) {
            if (!in_.is_open()) {
                in_.open(files_[file_index_]);
                if (!in_) {
                    error = "cannot read " + files_[file_index_];
                    return false;
                }
                in_.seekg(offset_);
            }
            if (!std::getline(in_, text)) {
                in_.close();
                ++file_index_;
                offset_ = 0;
                continue;
            }
            // a last line without a newline leaves no position to tell
            std::streamoff position = in_.tellg();
            offset_ = position >= 0 ? static_cast<int64_t>(position) : offset_ + static_cast<int64_t>(text.size());
            ++line_;
            auto fields = split(text);
            if (is_blank(fields)) continue;
            frame.line = line_;
            if (!parse_frame(fields, frame)) {
                error = where() + ": unparsed line";
                return false;
            }
            if (frame.time_ps < last_time_[frame.port]) {
                error = where() + ": start time out of order for port";
                return false;
            }
            last_time_[frame.port] = frame.time_ps;
            return true;
        }
        return false;
    }

    std::string where() const {
        return "frames.txt:" + std::to_string(line_);
    }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(file_index_, offset_, line_, last_time_);
        if (Archive::loading) in_.close();
    }

private:
    std::vector<std::string> files_;
    std::ifstream in_;
    uint64_t file_index_ = 0;
    int64_t offset_ = 0;
    int64_t line_ = 0;
    int64_t last_time_[NUM_PORTS];
};

// Read the events and clocks and check the frames. Every problem is appended to errors, so a
// missing file or an unparsed line always fails the run.
inline Stimulus read_stimulus(const std::string& dir, std::vector<std::string>& errors, bool check_frames = true) {
    using namespace stimulus_detail;
    Stimulus stim;

    auto report = [&](const std::string& file, int line, const std::string& what) {
        errors.push_back(file + ":" + std::to_string(line) + ": " + what);
    };

    // check every frame line, or leave the frames to the reader of the run
    if (check_frames) {
        FrameReader reader;
        std::string error;
        if (!reader.open(dir, error)) {
            errors.push_back(error);
        } else {
            FrameLine frame;
            while (true) {
                if (reader.next(frame, error)) {
                    ++stim.frame_count;
                    continue;
                }
                if (error.empty()) break;
                errors.push_back(error);
                if (error.rfind("cannot read", 0) == 0) break;
                error.clear();
            }
        }
    }

    // read events
    {
        const std::string name = "events.txt";
        std::ifstream in(dir + "/" + name);
        if (!in) errors.push_back("missing input file " + name);
        std::string text;
        int line = 0;
        int64_t last_time = -1;
        while (std::getline(in, text)) {
            ++line;
            auto fields = split(text);
            if (is_blank(fields)) continue;
            EventLine event;
            event.line = line;
            bool ok = fields.size() >= 2 && parse_int(fields[0], event.time_ps) && event.time_ps >= 0;
            const std::string word = ok ? fields[1] : "";
            int64_t value = -1;
            if (!ok) {
            } else if (fields.size() == 2) {
                if (word == "SOB") event.type = EventType::Sob;
                else if (word == "EOB") event.type = EventType::Eob;
                else if (word == "TTC_STOP") event.type = EventType::TtcStop;
                else if (word == "TTC_START") event.type = EventType::TtcStart;
                else if (word == "OSC_STOP") event.type = EventType::OscStop;
                else if (word == "OSC_START") event.type = EventType::OscStart;
                else if (word == "END") event.type = EventType::End;
                else ok = false;
            } else if (fields.size() == 3 && (word == "CHOKE" || word == "ERROR" || word == "BUSY")) {
                event.type = word == "CHOKE" ? EventType::Choke
                           : word == "ERROR" ? EventType::Error : EventType::Busy;
                ok = parse_int(fields[2], value) && (value == 0 || value == 1);
                event.value = static_cast<int>(value);
            } else if (fields.size() == 3 && (word == "RXC_STOP" || word == "RXC_START")) {
                event.type = word == "RXC_STOP" ? EventType::RxcStop : EventType::RxcStart;
                ok = parse_int(fields[2], value) && value >= 0 && value < NUM_PORTS;
                event.value = static_cast<int>(value);
            } else {
                ok = false;
            }
            if (!ok) {
                report(name, line, "unparsed line");
                continue;
            }
            if (event.time_ps < last_time) report(name, line, "event out of time order");
            last_time = event.time_ps;
            if (stim.end_ps >= 0) {
                report(name, line, "event after END");
                continue;
            }
            if (event.type == EventType::End) stim.end_ps = event.time_ps;
            stim.events.push_back(event);
        }
        if (in.is_open() && stim.end_ps < 0) errors.push_back(name + ": no END event");
    }

    // read clocks
    {
        const std::string name = "clocks.txt";
        std::ifstream in(dir + "/" + name);
        if (!in) errors.push_back("missing input file " + name);
        std::string text;
        int line = 0;
        bool seen_ttc = false, seen_osc = false, seen_rxc[NUM_PORTS] = {};
        while (std::getline(in, text)) {
            ++line;
            auto fields = split(text);
            if (is_blank(fields)) continue;
            bool ok = false;
            bool repeated = false;
            if (fields.size() == 2 && fields[0] == "TTC") {
                ok = parse_real(fields[1], stim.clocks.ttc_ppm);
                repeated = seen_ttc;
                seen_ttc = true;
            } else if (fields.size() == 2 && fields[0] == "OSC") {
                ok = parse_real(fields[1], stim.clocks.osc_ppm);
                repeated = seen_osc;
                seen_osc = true;
            } else if (fields.size() == 4 && fields[0] == "RXC") {
                int64_t port = -1;
                ok = parse_int(fields[1], port) && port >= 0 && port < NUM_PORTS &&
                     parse_real(fields[2], stim.clocks.rxc_ppm[port]) &&
                     parse_real(fields[3], stim.clocks.rxc_drift[port]);
                if (ok) {
                    repeated = seen_rxc[port];
                    seen_rxc[port] = true;
                }
            }
            if (!ok) report(name, line, "unparsed line");
            else if (repeated) report(name, line, "clock given twice");
        }
    }

    return stim;
}
