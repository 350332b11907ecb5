// TTC side models
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>

#include "tb_report.h"
#include "tb_stimulus.h"

// Levels on the TTC inputs, changed half a TTC period after a rising edge.
// An event takes effect at the first falling edge after its time less a
// quarter period, so that an event placed on a falling edge by a generator
// that rounds to whole picoseconds still lands on that edge.
class TtcInputs {
public:
    static constexpr int64_t EARLY_PS = 6250;

    bool sob = false, eob = false, choke = false, error = false, busy = false;

    void queue(const EventLine* event) { pending_.push_back(*event); }

    // apply every event due at or before this falling edge
    void falling_edge(int64_t time_ps) {
        bool sob_was_high = sob;
        bool eob_was_high = eob;
        sob = false;
        eob = false;
        while (!pending_.empty() && pending_.front().time_ps - EARLY_PS <= time_ps) {
            const EventLine event = pending_.front();
            // keep one low period between two pulses of the same kind
            if ((event.type == EventType::Sob && (sob || sob_was_high)) ||
                (event.type == EventType::Eob && (eob || eob_was_high)))
                break;
            pending_.pop_front();
            switch (event.type) {
            case EventType::Sob: sob = true; break;
            case EventType::Eob: eob = true; break;
            case EventType::Choke: choke = event.value; break;
            case EventType::Error: error = event.value; break;
            case EventType::Busy: busy = event.value; break;
            default: break;
            }
        }
    }

    size_t pending() const { return pending_.size(); }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(sob, eob, choke, error, busy, pending_);
    }

private:
    std::deque<EventLine> pending_;
};

// Receiver of trigger messages: TRIG_VALID beats in groups of three.
class TtcReceiver {
public:
    void open(const std::string& path, Report& report, const char* mode = "w") {
        file_ = std::fopen(path.c_str(), mode);
        if (!file_) report.fail("cannot write " + path);
    }

    std::FILE* file() const { return file_; }

    template <class Archive>
    void transfer(Archive& archive) {
        archive(messages, beats_, valid_while_stopped_, start_ps_, data_);
    }

    ~TtcReceiver() {
        if (file_) std::fclose(file_);
    }

    uint64_t messages = 0;

    // Sample at a rising edge of the TTC clock. While TTC_CLK is stopped the
    // TTC system receives nothing, and a message that the stop cuts short is
    // expected, because its trigger then gets the outcome "lost".
    void rising_edge(int64_t time_ps, bool valid, uint16_t data, bool clock_running, Report& report) {
        if (!clock_running) {
            if (beats_ != 0 && beats_ < 3)
                report.note("ttc at " + std::to_string(start_ps_) + " ps: message cut after " +
                            std::to_string(beats_) + " beats by the TTC_CLK stop");
            if (valid && !valid_while_stopped_)
                report.note("ttc at " + std::to_string(time_ps) + " ps: TRIG_VALID while TTC_CLK is stopped");
            valid_while_stopped_ = valid;
            beats_ = 0;
            return;
        }
        valid_while_stopped_ = false;

        if (!valid) {
            if (beats_ != 0 && beats_ < 3)
                report.fail("ttc at " + std::to_string(start_ps_) + " ps: message of " +
                            std::to_string(beats_) + " beats");
            beats_ = 0;
            return;
        }

        // TRIG_VALID must fall for a tick after the third beat
        if (beats_ >= 3) {
            if (beats_ == 3)
                report.fail("ttc at " + std::to_string(start_ps_) + " ps: message of more than 3 beats");
            ++beats_;
            return;
        }
        if (beats_ == 0) start_ps_ = time_ps;
        data_[beats_++] = data;
        if (beats_ < 3) return;

        ++messages;
        uint32_t timestamp = static_cast<uint32_t>(data_[1]) << 16 | data_[2];
        if (file_)
            std::fprintf(file_, "%lld %x %x %x\n", static_cast<long long>(start_ps_), data_[0] >> 8,
                         data_[0] & 0xFF, timestamp);
    }

    void finish(Report& report) {
        if (beats_ != 0 && beats_ < 3)
            report.fail("ttc at " + std::to_string(start_ps_) + " ps: message of " + std::to_string(beats_) +
                        " beats still open at END");
        if (file_) std::fflush(file_);
    }

private:
    std::FILE* file_ = nullptr;
    int beats_ = 0;
    bool valid_while_stopped_ = false;
    int64_t start_ps_ = 0;
    uint16_t data_[3] = {};
};
