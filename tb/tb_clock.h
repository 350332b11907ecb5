// Testbench clock sources
#pragma once

#include <cmath>
#include <cstdint>

// Half-period stepper with a frequency offset in ppm and a linear drift.
// Times are kept in double picoseconds so that ppm offsets accumulate
// exactly, and rounded only when an edge is scheduled.
class EdgeClock {
public:
    EdgeClock() = default;
    EdgeClock(double half_period_ps, double first_ps, double ppm, double drift_ppm_per_ms)
        : half_ps_(half_period_ps), next_ps_(first_ps), ppm_(ppm), drift_(drift_ppm_per_ms) {}

    int64_t time() const { return std::llround(next_ps_); }
    uint64_t index() const { return index_; }

    double ppm_now() const { return ppm_ + drift_ * next_ps_ * 1e-9; }

    void advance() {
        next_ps_ += half_ps_ / (1.0 + ppm_now() * 1e-6);
        ++index_;
    }

private:
    double half_ps_ = 1000.0;
    double next_ps_ = 0.0;
    double ppm_ = 0.0;
    double drift_ = 0.0;
    uint64_t index_ = 0;
};

// Lock flag of a PLL model: drops after a number of reference periods
// without edges and rises after a number of periods with edges.
class LockModel {
public:
    LockModel(int lose_after, int lock_after) : lose_after_(lose_after), lock_after_(lock_after) {}

    bool locked() const { return locked_; }

    // count one output period, true when the flag changed
    bool period(bool reference_running) {
        if (reference_running) {
            stopped_periods_ = 0;
            if (!locked_ && ++running_periods_ >= lock_after_) {
                locked_ = true;
                return true;
            }
        } else {
            running_periods_ = 0;
            if (locked_ && ++stopped_periods_ >= lose_after_) {
                locked_ = false;
                return true;
            }
        }
        return false;
    }

private:
    int lose_after_;
    int lock_after_;
    int running_periods_ = 0;
    int stopped_periods_ = 0;
    bool locked_ = false;
};
