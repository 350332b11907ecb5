// MDIO management bus with clause 22 PHYs
#pragma once

#include <cstdint>
#include <cstdio>
#include <map>
#include <string>

#include "tb_report.h"

// Value that every PHY register reads until it is written. It carries the
// PHY and register address, so a read from the wrong place shows.
inline uint16_t mdio_reset_value(int phy, int reg) {
    return static_cast<uint16_t>(0x5800 | phy << 5 | reg);
}

// One bus with a pull-up and a responder at every PHY address. The responder
// samples MDIO at the rising edge of MDC and changes its own drive right
// after that edge.
class MdioBus {
public:
    explicit MdioBus(int side = 0) : side_(side) {}

    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t fast_periods = 0;
    uint64_t frames = 0;

    // Every frame goes to the shared file as sampled at the rising edges of
    // MDC, one line a frame: first and last edge, bus, bits in order.
    void set_file(std::FILE* file) { file_ = file; }

    // level on the wire for the given drive of the station
    bool line(bool station_enable, bool station_value) const {
        bool level = true;
        if (station_enable) level = level && station_value;
        if (phy_drive_) level = level && phy_value_;
        return level;
    }

    bool contention(bool station_enable) const { return station_enable && phy_drive_; }

    // Clause 22 allows MDC up to 2.5 MHz. The bench runs local_clk at its
    // nominal frequency, so each period seen here is scaled to an
    // oscillator 100 ppm fast before it is held against 400 ns.
    static constexpr int64_t MDC_MIN_PERIOD_PS = 400000;
    static constexpr double OSCILLATOR_FAST = 1.0 + 100e-6;

    // A frame has 64 bits. A pause of MDC longer than this ends a frame early.
    static constexpr size_t FRAME_BITS = 64;
    static constexpr int64_t FRAME_GAP_PS = 2000000;

    void mdc_rising(int64_t now_ps, bool sampled, Report& report) {
        record(now_ps, sampled, report);
        if (last_rise_ps_ >= 0 && static_cast<double>(now_ps - last_rise_ps_) / OSCILLATOR_FAST <
                                      static_cast<double>(MDC_MIN_PERIOD_PS)) {
            ++fast_periods;
            if (fast_periods == 1)
                report.fail(name() + ": MDC period of " + std::to_string(now_ps - last_rise_ps_) +
                            " ps at " + std::to_string(now_ps) + " ps is above 2.5 MHz with the oscillator 100 ppm fast");
        }
        last_rise_ps_ = now_ps;
        switch (state_) {
        case State::Preamble:
            if (sampled) {
                ++ones_;
            } else {
                if (ones_ >= 32) state_ = State::Start;
                ones_ = 0;
            }
            break;
        case State::Start:
            if (sampled) {
                start_field(State::Opcode, 2);
            } else {
                report.fail(name() + ": bad start of frame");
                state_ = State::Preamble;
            }
            break;
        case State::Opcode:
            if (shift(sampled)) {
                opcode_ = static_cast<int>(value_);
                start_field(State::PhyAddress, 5);
            }
            break;
        case State::PhyAddress:
            if (shift(sampled)) {
                phy_ = static_cast<int>(value_);
                start_field(State::RegAddress, 5);
            }
            break;
        case State::RegAddress:
            if (shift(sampled)) {
                reg_ = static_cast<int>(value_);
                count_ = 0;
                if (opcode_ == 2) {
                    state_ = State::Read;
                } else if (opcode_ == 1) {
                    start_field(State::WriteTurnaround, 2);
                } else {
                    report.fail(name() + ": opcode " + std::to_string(opcode_));
                    state_ = State::Preamble;
                }
            }
            break;
        case State::Read:
            // turnaround, then sixteen data bits, most significant first
            ++count_;
            if (count_ == 1) {
                phy_drive_ = true;
                phy_value_ = false;
            } else if (count_ <= 17) {
                phy_value_ = (read_value() >> (17 - count_)) & 1;
            } else {
                phy_drive_ = false;
                ++reads;
                state_ = State::Preamble;
                ones_ = sampled ? 1 : 0;
            }
            break;
        case State::WriteTurnaround:
            if (shift(sampled)) {
                if (value_ != 2) report.fail(name() + ": write turnaround not 10");
                start_field(State::WriteData, 16);
            }
            break;
        case State::WriteData:
            if (shift(sampled)) {
                registers_[phy_ << 5 | reg_] = static_cast<uint16_t>(value_);
                ++writes;
                state_ = State::Preamble;
                ones_ = 0;
            }
            break;
        }
    }

    // a frame still open at END was cut
    void finish(Report& report) {
        if (!bits_.empty()) {
            report.fail(name() + ": frame of " + std::to_string(bits_.size()) + " bits still open at END");
            write_frame();
        }
        if (file_) std::fflush(file_);
    }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(reads, writes, fast_periods, frames, last_rise_ps_, side_, state_, ones_, bits_left_, value_, opcode_, phy_, reg_, count_,
                phy_drive_, phy_value_, registers_, bits_, first_rise_ps_, frame_last_ps_);
    }

private:
    enum class State { Preamble, Start, Opcode, PhyAddress, RegAddress, Read, WriteTurnaround, WriteData };

    std::string name() const { return "mdio" + std::to_string(side_); }

    void record(int64_t now_ps, bool sampled, Report& report) {
        if (!bits_.empty() && now_ps - frame_last_ps_ > FRAME_GAP_PS) {
            report.fail(name() + ": frame of " + std::to_string(bits_.size()) + " bits from " +
                        std::to_string(first_rise_ps_) + " ps");
            write_frame();
        }
        if (bits_.empty()) first_rise_ps_ = now_ps;
        frame_last_ps_ = now_ps;
        bits_.push_back(sampled ? '1' : '0');
        if (bits_.size() == FRAME_BITS) write_frame();
    }

    void write_frame() {
        ++frames;
        if (file_)
            std::fprintf(file_, "%lld %lld %d %s\n", static_cast<long long>(first_rise_ps_),
                         static_cast<long long>(frame_last_ps_), side_,
                         bits_.c_str());
        bits_.clear();
    }

    void start_field(State next, int bits) {
        state_ = next;
        bits_left_ = bits;
        value_ = 0;
    }

    // shift one bit in, true when the field is complete
    bool shift(bool bit) {
        value_ = value_ << 1 | (bit ? 1u : 0u);
        return --bits_left_ == 0;
    }

    uint16_t read_value() const {
        auto found = registers_.find(phy_ << 5 | reg_);
        return found != registers_.end() ? found->second : mdio_reset_value(phy_, reg_);
    }

    int side_;
    int64_t last_rise_ps_ = -1;
    State state_ = State::Preamble;
    int ones_ = 0;
    int bits_left_ = 0;
    uint32_t value_ = 0;
    int opcode_ = 0;
    int phy_ = 0;
    int reg_ = 0;
    int count_ = 0;
    bool phy_drive_ = false;
    bool phy_value_ = true;
    std::map<int, uint16_t> registers_;
    std::string bits_;
    int64_t first_rise_ps_ = 0;
    int64_t frame_last_ps_ = 0;
    std::FILE* file_ = nullptr;
};
