// RGMII PHY-side models
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <utility>
#include <vector>

#include "tb_report.h"
#include "tb_stimulus.h"

constexpr int PREAMBLE_BYTES = 7;
constexpr uint8_t PREAMBLE_BYTE = 0x55;
constexpr uint8_t SFD_BYTE = 0xD5;
constexpr int MIN_GAP_BYTES = 12;
constexpr size_t MIN_FRAME_BYTES = 64;
constexpr size_t MAX_FRAME_BYTES = 1518;

// In-band status on RXD while the line is idle: link up, 1000 Mbit/s, full
// duplex. A MAC must ignore RXD without RX_DV, and this value makes one that
// does not visible.
constexpr uint8_t IDLE_RXD = 0xD;

inline uint32_t crc32_ethernet(const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t c = i;
            for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return crc ^ 0xFFFFFFFFu;
}

inline std::string to_hex(const std::vector<uint8_t>& bytes, size_t begin, size_t end) {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    text.reserve(2 * (end - begin));
    for (size_t i = begin; i < end; ++i) {
        text.push_back(digits[bytes[i] >> 4]);
        text.push_back(digits[bytes[i] & 0xF]);
    }
    return text;
}

// Receive side of one port: plays the frames of frames.txt byte by byte. A
// PHY held in reset by PHY_RESET_N passes no frame, so frames that start
// then are not sent and a frame in progress is cut. Both are noted, not
// failed, because holding a PHY in reset is the design's own choice.
class RgmiiReceiveDriver {
public:
    struct Cycle {
        uint8_t byte;
        bool dv;
        bool er;
    };

    void set_port(int port) { port_ = port; }
    void queue(FrameLine frame) { pending_.push_back(std::move(frame)); }
    size_t pending() const { return pending_.size(); }
    bool in_frame() const { return in_frame_; }

    uint64_t frames_played = 0;
    uint64_t frames_dropped_in_reset = 0;
    uint64_t frames_truncated = 0;

    // Next byte cycle, called once per RXC period at the launch of the low
    // nibble.
    Cycle next_cycle(int64_t time_ps, bool phy_in_reset, Report& report) {
        if (in_frame_ && phy_in_reset) {
            ++frames_truncated;
            report.note("port " + std::to_string(port_) + ": frame of frames.txt line " +
                        std::to_string(current_.line) + " cut by PHY reset");
            end_frame();
        }
        if (!in_frame_) {
            if (idle_cycles_ < MIN_GAP_BYTES) ++idle_cycles_;
            if (pending_.empty() || pending_.front().time_ps > time_ps || idle_cycles_ < MIN_GAP_BYTES)
                return {IDLE_RXD_BYTE, false, false};
            if (phy_in_reset) {
                ++frames_dropped_in_reset;
                report.note("port " + std::to_string(port_) + ": frame of frames.txt line " +
                            std::to_string(pending_.front().line) + " not sent, PHY_RESET_N low");
                pending_.pop_front();
                return {IDLE_RXD_BYTE, false, false};
            }
            current_ = std::move(pending_.front());
            pending_.pop_front();
            in_frame_ = true;
            position_ = 0;
            ++frames_played;
        }

        Cycle cycle{0, true, false};
        if (position_ < PREAMBLE_BYTES) {
            cycle.byte = PREAMBLE_BYTE;
        } else if (position_ == PREAMBLE_BYTES) {
            cycle.byte = SFD_BYTE;
        } else {
            int index = position_ - PREAMBLE_BYTES - 1;
            cycle.byte = current_.bytes[index];
            cycle.er = index == current_.error_byte;
        }
        ++position_;
        if (position_ == PREAMBLE_BYTES + 1 + static_cast<int>(current_.bytes.size())) end_frame();
        return cycle;
    }

    // Cut the frame in flight, as a PHY does when it loses its clock.
    void truncate(Report& report) {
        if (!in_frame_) return;
        ++frames_truncated;
        report.note("port " + std::to_string(port_) + ": frame of frames.txt line " +
                    std::to_string(current_.line) + " cut by RXC_STOP");
        end_frame();
    }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(frames_played, frames_dropped_in_reset, frames_truncated, port_, pending_, in_frame_, current_,
                position_, idle_cycles_);
    }

private:
    static constexpr uint8_t IDLE_RXD_BYTE = IDLE_RXD << 4 | IDLE_RXD;

    void end_frame() {
        in_frame_ = false;
        idle_cycles_ = 0;
    }

    int port_ = 0;
    std::deque<FrameLine> pending_;
    bool in_frame_ = false;
    FrameLine current_;
    int position_ = 0;
    int idle_cycles_ = MIN_GAP_BYTES;
};

// Transmit side of one port: decodes TXD and TX_CTL as a PHY with internal
// TX delay samples them, and checks the framing.
class RgmiiTransmitMonitor {
public:
    void open(int port, const std::string& path, Report& report, const char* mode = "w") {
        port_ = port;
        file_ = std::fopen(path.c_str(), mode);
        if (!file_) report.fail("cannot write " + path);
    }

    std::FILE* file() const { return file_; }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(frames, port_, low_, enable_, have_low_, cycle_ps_, in_frame_, error_in_frame_, seen_frame_,
                idle_cycles_, start_ps_, bytes_);
    }

    ~RgmiiTransmitMonitor() {
        if (file_) std::fclose(file_);
    }

    uint64_t frames = 0;

    void rising(int64_t time_ps, uint8_t nibble, bool ctl) {
        low_ = nibble;
        enable_ = ctl;
        cycle_ps_ = time_ps;
        have_low_ = true;
    }

    void falling(uint8_t nibble, bool ctl, Report& report) {
        if (!have_low_) return;
        have_low_ = false;
        uint8_t byte = static_cast<uint8_t>(nibble << 4 | low_);
        bool error = enable_ != ctl;

        if (enable_) {
            if (!in_frame_) {
                if (seen_frame_ && idle_cycles_ < MIN_GAP_BYTES)
                    fault(report, "gap of " + std::to_string(idle_cycles_) + " bytes before frame");
                in_frame_ = true;
                start_ps_ = cycle_ps_;
                bytes_.clear();
            }
            if (error && !error_in_frame_) {
                fault(report, "TX_ER asserted in frame");
                error_in_frame_ = true;
            }
            bytes_.push_back(byte);
            return;
        }

        if (in_frame_) close_frame(report);
        if (idle_cycles_ < MIN_GAP_BYTES) ++idle_cycles_;
        if (error) fault(report, "TX_ER asserted without TX_EN");
    }

    void finish(Report& report) {
        if (in_frame_) fault(report, "frame still in progress at END");
        if (file_) std::fflush(file_);
    }

private:
    void fault(Report& report, const std::string& what) { fault(report, in_frame_ ? start_ps_ : cycle_ps_, what); }

    void fault(Report& report, int64_t at, const std::string& what) {
        if (file_) std::fprintf(file_, "ERROR %lld %s\n", static_cast<long long>(at), what.c_str());
        report.fail("tx" + std::to_string(port_) + " at " + std::to_string(at) + " ps: " + what);
    }

    void close_frame(Report& report) {
        in_frame_ = false;
        error_in_frame_ = false;
        seen_frame_ = true;
        idle_cycles_ = 0;
        ++frames;

        size_t preamble = 0;
        while (preamble < bytes_.size() && bytes_[preamble] == PREAMBLE_BYTE) ++preamble;
        size_t body = preamble + 1;
        if (preamble != PREAMBLE_BYTES || preamble >= bytes_.size() || bytes_[preamble] != SFD_BYTE) {
            fault(report, start_ps_, "preamble of " + std::to_string(preamble) + " bytes or no SFD");
            body = preamble < bytes_.size() && bytes_[preamble] == SFD_BYTE ? preamble + 1 : preamble;
        }

        size_t length = bytes_.size() - body;
        if (file_ && length != 0)
            std::fprintf(file_, "%lld %s\n", static_cast<long long>(start_ps_),
                         to_hex(bytes_, body, bytes_.size()).c_str());

        if (length < MIN_FRAME_BYTES || length > MAX_FRAME_BYTES) {
            fault(report, start_ps_, "frame of " + std::to_string(length) + " bytes");
        }
        if (length >= 4) {
            const uint8_t* fcs = &bytes_[bytes_.size() - 4];
            uint32_t sent = fcs[0] | fcs[1] << 8 | fcs[2] << 16 | static_cast<uint32_t>(fcs[3]) << 24;
            if (crc32_ethernet(&bytes_[body], length - 4) != sent) fault(report, start_ps_, "bad FCS");
        }
    }

    int port_ = 0;
    std::FILE* file_ = nullptr;
    uint8_t low_ = 0;
    bool enable_ = false;
    bool have_low_ = false;
    int64_t cycle_ps_ = 0;
    bool in_frame_ = false;
    bool error_in_frame_ = false;
    bool seen_frame_ = false;
    int idle_cycles_ = 0;
    int64_t start_ps_ = 0;
    std::vector<uint8_t> bytes_;
};

// PHY_RESET_N of one port against TX_EN as it leaves the pins. The PHY must
// see three local_clk cycles without TX_EN before its reset falls, or the
// last bytes of the frame never reach the wire (clock and reset plan,
// Resets). Cycles are counted in rising local_clk edges, at which both pins
// change.
class PhyResetMonitor {
public:
    static constexpr int64_t QUIET_CYCLES = 3;

    void set_port(int port) { port_ = port; }

    // TX_EN on the pins in the cycle that began at edge cycle
    void transmit(uint64_t cycle, int64_t edge_ps, bool tx_en) {
        if (!tx_en) return;
        if (!seen_ || cycle != last_cycle_) last_edge_ps_ = edge_ps;
        seen_ = true;
        last_cycle_ = cycle;
    }

    // PHY_RESET_N fell at edge cycle
    void reset_falls(uint64_t cycle, int64_t time_ps, Report& report) {
        ++falls;
        if (!seen_) return;
        int64_t quiet = static_cast<int64_t>(cycle) - static_cast<int64_t>(last_cycle_) - 1;
        if (quiet >= QUIET_CYCLES) return;
        std::string when = quiet < 0 ? "while TX_EN is high on the pins"
                                     : std::to_string(quiet) + " local_clk cycles after TX_EN fell on the pins";
        report.fail("phy" + std::to_string(port_) + " at " + std::to_string(time_ps) + " ps: PHY_RESET_N fell " +
                    when + " (TX_EN last high in the cycle from " + std::to_string(last_edge_ps_) +
                    " ps), at least " + std::to_string(QUIET_CYCLES) + " quiet cycles are needed");
    }

    uint64_t falls = 0;

    template <class Archive>
    void transfer(Archive& archive) {
        archive(falls, port_, seen_, last_cycle_, last_edge_ps_);
    }

private:
    int port_ = 0;
    bool seen_ = false;
    uint64_t last_cycle_ = 0;
    int64_t last_edge_ps_ = 0;
};
