// L0TP top-level testbench

#include <sys/types.h>

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <queue>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vl0tp_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

#include "tb_clock.h"
#include "tb_mdio.h"
#include "tb_report.h"
#include "tb_rgmii.h"
#include "tb_stimulus.h"
#include "tb_ttc.h"

// PHY internal delays of an RGMII-ID PHY. The receive clock leaves the PHY
// this long after the data, and the PHY samples transmit data this long
// after TXC.
constexpr int64_t RX_CLOCK_DELAY_PS = 2000;
constexpr int64_t TX_SAMPLE_DELAY_PS = 2000;

// clock periods and first edges
constexpr double CORE_HALF_PS = 6250.0;
constexpr double LOCAL_HALF_PS = 4000.0;
constexpr double RXC_HALF_PS = 4000.0;
constexpr double CORE_FIRST_PS = 0.0;
constexpr double LOCAL_FIRST_PS = 3300.0;
constexpr double RXC_FIRST_PS = 1000.0;
constexpr double RXC_PORT_SPACING_PS = 1130.0;

// PLL lock model, in reference periods
constexpr int LOCK_LOSE_PERIODS = 16;
constexpr int LOCK_GAIN_PERIODS = 64;

namespace {

// Events at one instant run in phase order: outputs are sampled first, then
// every clock edge is applied and the model evaluated once, then new input
// data is launched. Data launched at an edge therefore meets the hold time
// of every flop clocked by that edge.
enum Phase : uint8_t { PHASE_SAMPLE = 0, PHASE_EDGE = 1, PHASE_LAUNCH = 2 };

enum class Kind : uint8_t { Control, TxSample, CoreStep, LocalStep, RxEdge, RxLaunch, TtcInputs };

struct Event {
    int64_t time;
    uint8_t phase;
    Kind kind;
    uint8_t index;
    uint8_t level;
    uint64_t sequence;
};

struct Later {
    bool operator()(const Event& a, const Event& b) const {
        if (a.time != b.time) return a.time > b.time;
        if (a.phase != b.phase) return a.phase > b.phase;
        return a.sequence > b.sequence;
    }
};

const char* const TRACE_WORDS[] = {"PRIM", "FDROP", "TQ", "TTC", "SOB", "EOB", "HOLD", "CRST", "RECV",
                                    "TSOB", "WAIT"};

bool is_trace_word(const std::string& word) {
    for (const char* trace_word : TRACE_WORDS)
        if (word == trace_word) return true;
    return false;
}

struct Options {
    std::string stim_dir;
    std::string out_dir;
    double timeout_s = 0.0;
    int seed = 0;
    std::string waves;
};

class Bench;
Bench* g_bench = nullptr;

class Bench {
public:
    Bench(const Options& options, VerilatedContext* context)
        : options_(options), context_(context), top_(new Vl0tp_top{context, "l0tp_top"}) {}

    int run();

    // last word when the model exits on a fatal error
    void abandon(const std::string& why) {
        report_.fail(why + " at " + std::to_string(now_) + " ps");
        report_.write(options_.out_dir + "/result.txt");
    }

    // one complete line printed by the RTL
    void rtl_line(const std::string& line);

private:
    void push(int64_t time, Phase phase, Kind kind, int index = 0, int level = 0) {
        queue_.push(Event{time, phase, kind, static_cast<uint8_t>(index), static_cast<uint8_t>(level), sequence_++});
    }

    bool open_outputs();
    void setup_clocks();
    void evaluate();
    void watch_outputs();
    void control(const EventLine& event);
    void core_step();
    void local_step();
    void rx_launch(int port);
    void rx_edge(int port, bool rising);
    void tx_sample(int port, bool rising);
    void finish();
    void progress(bool last);

    Options options_;
    VerilatedContext* context_;
    std::unique_ptr<Vl0tp_top> top_;
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> waves_;
#endif
    Report report_;
    Stimulus stim_;

    std::priority_queue<Event, std::vector<Event>, Later> queue_;
    uint64_t sequence_ = 0;
    int64_t now_ = 0;
    uint64_t evaluations_ = 0;
    std::chrono::steady_clock::time_point wall_start_;
    int64_t next_progress_ps_ = 0;
    int64_t progress_step_ps_ = 0;

    // TTC clock and core PLL
    EdgeClock core_clock_;
    bool ttc_running_ = true;
    bool ttc_stop_request_ = false;
    bool ttc_start_request_ = false;
    LockModel ttc_lock_{LOCK_LOSE_PERIODS, LOCK_GAIN_PERIODS};

    // oscillator and local PLL
    EdgeClock local_clock_;
    bool osc_running_ = true;
    bool osc_stop_request_ = false;
    bool osc_start_request_ = false;
    LockModel local_lock_{LOCK_LOSE_PERIODS, LOCK_GAIN_PERIODS};

    // receive clocks
    EdgeClock rx_clock_[NUM_PORTS];
    bool rx_running_[NUM_PORTS];
    bool rx_stop_request_[NUM_PORTS] = {};
    bool rx_start_request_[NUM_PORTS] = {};
    RgmiiReceiveDriver::Cycle rx_cycle_[NUM_PORTS] = {};

    RgmiiReceiveDriver rx_driver_[NUM_PORTS];
    RgmiiTransmitMonitor tx_monitor_[NUM_PORTS];
    TtcInputs ttc_inputs_;
    TtcReceiver ttc_receiver_;
    MdioBus mdio_[2] = {MdioBus(0), MdioBus(1)};
    bool mdio_line_[2] = {true, true};
    bool mdio_contention_[2] = {false, false};

    uint8_t last_txc_ = 0;
    uint8_t last_mdc_ = 0;
    uint8_t last_phy_reset_n_ = 0;

    std::FILE* trace_ = nullptr;
    std::FILE* messages_ = nullptr;
    uint64_t trace_lines_ = 0;
    uint64_t message_lines_ = 0;
    std::set<std::string> misplaced_;
};

bool Bench::open_outputs() {
    const std::string& out = options_.out_dir;
    trace_ = std::fopen((out + "/trace.txt").c_str(), "w");
    messages_ = std::fopen((out + "/messages.txt").c_str(), "w");
    if (!trace_ || !messages_) {
        report_.fail("cannot write to " + out);
        return false;
    }
    report_.set_note_file(messages_);
    ttc_receiver_.open(out + "/ttc.txt", report_);
    for (int port = 0; port < NUM_PORTS; ++port)
        tx_monitor_[port].open(port, out + "/tx" + std::to_string(port) + ".txt", report_);
    return !report_.failed();
}

void Bench::setup_clocks() {
    const ClockSettings& clocks = stim_.clocks;
    core_clock_ = EdgeClock(CORE_HALF_PS, CORE_FIRST_PS, clocks.ttc_ppm, 0.0);
    local_clock_ = EdgeClock(LOCAL_HALF_PS, LOCAL_FIRST_PS, clocks.osc_ppm, 0.0);
    push(core_clock_.time(), PHASE_EDGE, Kind::CoreStep);
    push(local_clock_.time(), PHASE_EDGE, Kind::LocalStep);
    for (int port = 0; port < NUM_PORTS; ++port) {
        rx_clock_[port] = EdgeClock(RXC_HALF_PS, RXC_FIRST_PS + RXC_PORT_SPACING_PS * port,
                                    clocks.rxc_ppm[port], clocks.rxc_drift[port]);
        rx_running_[port] = true;
        rx_driver_[port].set_port(port);
        push(rx_clock_[port].time(), PHASE_LAUNCH, Kind::RxLaunch, port);
    }
}

void Bench::evaluate() {
    context_->time(static_cast<uint64_t>(now_));
    top_->eval();
    ++evaluations_;
#if VM_TRACE
    if (waves_) waves_->dump(static_cast<uint64_t>(now_));
#endif
    watch_outputs();
}

// React to pins that an evaluation may have changed.
void Bench::watch_outputs() {
    uint8_t txc = top_->phy_txc & 0x7F;
    if (txc != last_txc_) {
        for (int port = 0; port < NUM_PORTS; ++port) {
            if (((txc ^ last_txc_) >> port) & 1)
                push(now_ + TX_SAMPLE_DELAY_PS, PHASE_SAMPLE, Kind::TxSample, port, (txc >> port) & 1);
        }
        last_txc_ = txc;
    }

    uint8_t mdc = top_->mdc & 3;
    uint8_t mdio_in = 0;
    for (int side = 0; side < 2; ++side) {
        bool enable = (top_->mdio__en >> side) & 1;
        bool value = (top_->mdio__out >> side) & 1;
        if (((mdc & ~last_mdc_) >> side) & 1) mdio_[side].mdc_rising(mdio_line_[side], report_);
        bool contention = mdio_[side].contention(enable);
        if (contention && !mdio_contention_[side])
            report_.fail("mdio" + std::to_string(side) + " at " + std::to_string(now_) +
                         " ps: station and PHY drive at once");
        mdio_contention_[side] = contention;
        mdio_line_[side] = mdio_[side].line(enable, value);
        mdio_in |= static_cast<uint8_t>(mdio_line_[side] << side);
    }
    top_->mdio = mdio_in;
    last_mdc_ = mdc;

    uint8_t phy_reset_n = top_->phy_reset_n & 0x7F;
    if (phy_reset_n != last_phy_reset_n_) {
        std::fprintf(messages_, "%lld tb: PHY_RESET_N %02x\n", static_cast<long long>(now_), phy_reset_n);
        last_phy_reset_n_ = phy_reset_n;
    }
}

// Record a clock stop or start, applied at the next suitable edge.
void Bench::control(const EventLine& event) {
    switch (event.type) {
    case EventType::TtcStop:
        ttc_stop_request_ = true;
        ttc_start_request_ = false;
        break;
    case EventType::TtcStart:
        ttc_start_request_ = true;
        ttc_stop_request_ = false;
        break;
    case EventType::OscStop:
        osc_stop_request_ = true;
        osc_start_request_ = false;
        break;
    case EventType::OscStart:
        osc_start_request_ = true;
        osc_stop_request_ = false;
        break;
    case EventType::RxcStop:
        rx_stop_request_[event.value] = true;
        rx_start_request_[event.value] = false;
        break;
    case EventType::RxcStart:
        rx_start_request_[event.value] = true;
        rx_stop_request_[event.value] = false;
        break;
    default:
        break;
    }
}

// One half period of the core clock. The TTC clock toggles on every rising
// core edge, so TTC_CLK, sim_ttc_clk and sim_core_clk rise together.
void Bench::core_step() {
    unsigned step = core_clock_.index() % 4;
    bool core_level = step % 2 == 0;
    bool ttc_level = step < 2;

    if (step == 0) {
        if (ttc_start_request_) {
            ttc_running_ = true;
            ttc_start_request_ = false;
        }

        // sample trigger outputs just before the edge
        ttc_receiver_.rising_edge(now_, top_->ttc_trig_valid, top_->ttc_trig_data, ttc_running_, report_);
        if (ttc_lock_.period(ttc_running_)) top_->sim_ttc_lock = ttc_lock_.locked();
    } else if (step == 2) {
        if (ttc_stop_request_) {
            ttc_running_ = false;
            ttc_stop_request_ = false;
        }
        push(now_, PHASE_LAUNCH, Kind::TtcInputs);
    }

    top_->sim_core_clk = core_level;
    top_->sim_ttc_clk = ttc_level;
    top_->ttc_clk_in = ttc_running_ && ttc_level;

    core_clock_.advance();
    push(core_clock_.time(), PHASE_EDGE, Kind::CoreStep);
}

// One half period of the local clock, five of them to an oscillator period.
void Bench::local_step() {
    unsigned step = local_clock_.index() % 10;
    bool local_level = step % 2 == 0;
    bool osc_level = step < 5;

    if (step == 0) {
        if (osc_start_request_) {
            osc_running_ = true;
            osc_start_request_ = false;
        }
        if (local_lock_.period(osc_running_)) top_->sim_local_lock = local_lock_.locked();
    } else if (step == 5 && osc_stop_request_) {
        osc_running_ = false;
        osc_stop_request_ = false;
    }

    top_->sim_local_clk = local_level;
    top_->osc_clk = osc_running_ && osc_level;

    local_clock_.advance();
    push(local_clock_.time(), PHASE_EDGE, Kind::LocalStep);
}

// Launch the nibble for the next receive clock edge.
void Bench::rx_launch(int port) {
    bool rising = rx_clock_[port].index() % 2 == 0;
    if (!rx_running_[port] && rising && rx_start_request_[port]) {
        rx_running_[port] = true;
        rx_start_request_[port] = false;
    }

    if (rx_running_[port]) {
        RgmiiReceiveDriver::Cycle& cycle = rx_cycle_[port];
        if (rising) {
            bool phy_in_reset = !((top_->phy_reset_n >> port) & 1);
            cycle = rx_driver_[port].next_cycle(now_, phy_in_reset, report_);
        }
        uint32_t nibble = rising ? cycle.byte & 0xF : cycle.byte >> 4;
        bool ctl = rising ? cycle.dv : cycle.dv != cycle.er;
        top_->phy_rxd = (top_->phy_rxd & ~(0xFu << 4 * port)) | nibble << 4 * port;
        top_->phy_rx_ctl = static_cast<uint8_t>((top_->phy_rx_ctl & ~(1u << port)) | ctl << port);
    }

    push(now_ + RX_CLOCK_DELAY_PS, PHASE_EDGE, Kind::RxEdge, port, rising);
}

// Drive RXC, and stop it at a falling edge when asked to.
void Bench::rx_edge(int port, bool rising) {
    if (rx_running_[port]) {
        top_->phy_rxc = static_cast<uint8_t>((top_->phy_rxc & ~(1u << port)) | rising << port);
        if (!rising && rx_stop_request_[port]) {
            rx_running_[port] = false;
            rx_stop_request_[port] = false;
            rx_driver_[port].truncate(report_);
            rx_cycle_[port] = RgmiiReceiveDriver::Cycle{0, false, false};
        }
    }
    rx_clock_[port].advance();
    push(rx_clock_[port].time(), PHASE_LAUNCH, Kind::RxLaunch, port);
}

// Sample TXD and TX_CTL where a PHY with internal delay takes them.
void Bench::tx_sample(int port, bool rising) {
    uint8_t nibble = (top_->phy_txd >> 4 * port) & 0xF;
    bool ctl = (top_->phy_tx_ctl >> port) & 1;
    if (rising) tx_monitor_[port].rising(now_ - TX_SAMPLE_DELAY_PS, nibble, ctl);
    else tx_monitor_[port].falling(nibble, ctl, report_);
}

// Sort a line of RTL output into the trace or the message file.
void Bench::rtl_line(const std::string& line) {
    std::istringstream fields(line);
    std::string first, second;
    fields >> first >> second;
    if (is_trace_word(first)) {
        std::fprintf(trace_, "%lld %s\n", static_cast<long long>(now_), line.c_str());
        ++trace_lines_;
        return;
    }

    std::fprintf(messages_, "%lld %s\n", static_cast<long long>(now_), line.c_str());
    ++message_lines_;
    if (line.find("%Error") != std::string::npos || line.find("%Fatal") != std::string::npos)
        report_.fail("rtl at " + std::to_string(now_) + " ps: " + line);

    // flag trace lines that carry a time of their own, which the trace format leaves to the testbench
    if (is_trace_word(second) && !first.empty() &&
        first.find_first_not_of("0123456789.") == std::string::npos && misplaced_.insert(second).second)
        report_.fail("rtl at " + std::to_string(now_) + " ps: trace line with its own time: " + line);
}

void Bench::progress(bool last) {
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    uint64_t received = 0, sent = 0;
    for (int port = 0; port < NUM_PORTS; ++port) {
        received += rx_driver_[port].frames_played;
        sent += tx_monitor_[port].frames;
    }
    std::fprintf(stderr, "tb: %s %.1f us in %.1f s, %llu frames in, %llu frames out, %llu TTC messages\n",
                 last ? "ended at" : "at", now_ * 1e-6, wall, static_cast<unsigned long long>(received),
                 static_cast<unsigned long long>(sent), static_cast<unsigned long long>(ttc_receiver_.messages));
    if (last && wall > 0)
        std::fprintf(stderr, "tb: %.0f us simulated a second, %.2f us of wall time an evaluation\n",
                     now_ * 1e-6 / wall, wall * 1e6 / std::max<uint64_t>(evaluations_, 1));
}

void Bench::finish() {
    // close every interface and flag what was left unsent
    for (int port = 0; port < NUM_PORTS; ++port) {
        tx_monitor_[port].finish(report_);
        RgmiiReceiveDriver& driver = rx_driver_[port];
        if (driver.pending() != 0 || driver.in_frame())
            report_.fail("port " + std::to_string(port) + ": " + std::to_string(driver.pending() + driver.in_frame()) +
                         " frames not sent by END");
    }
    ttc_receiver_.finish(report_);
    if (ttc_inputs_.pending() != 0)
        report_.fail(std::to_string(ttc_inputs_.pending()) + " TTC input events not applied by END");
    if (context_->gotFinish()) report_.fail("RTL ended the simulation at " + std::to_string(now_) + " ps");
    if (context_->gotError()) report_.fail("RTL reported an error");

    top_->final();
#if VM_TRACE
    if (waves_) waves_->close();
#endif
#if VM_COVERAGE
    context_->coveragep()->write((options_.out_dir + "/coverage.dat").c_str());
#endif
    std::fflush(trace_);
    std::fflush(messages_);
}

int Bench::run() {
    // read stimulus, refuse to run on any error
    std::vector<std::string> errors;
    stim_ = read_stimulus(options_.stim_dir, errors);
    for (const auto& error : errors) report_.fail(error);
    if (!open_outputs() || report_.failed()) {
        report_.write(options_.out_dir + "/result.txt");
        return 1;
    }

    // hand frames to their ports and TTC levels to the TTC inputs
    for (const auto& frame : stim_.frames) rx_driver_[frame.port].queue(&frame);
    std::vector<const EventLine*> controls;
    for (const auto& event : stim_.events) {
        switch (event.type) {
        case EventType::Sob: case EventType::Eob: case EventType::Choke:
        case EventType::Error: case EventType::Busy:
            ttc_inputs_.queue(&event);
            break;
        default:
            push(event.time_ps, PHASE_SAMPLE, Kind::Control, 0, 0);
            controls.push_back(&event);
            break;
        }
    }
    std::fprintf(stderr, "tb: %zu frames, %zu events, END at %.1f us\n", stim_.frames.size(), stim_.events.size(),
                 stim_.end_ps * 1e-6);

#if VM_TRACE
    if (!options_.waves.empty()) {
        Verilated::traceEverOn(true);
        waves_.reset(new VerilatedFstC);
        top_->trace(waves_.get(), 99);
        waves_->open(options_.waves.c_str());
    }
#endif

    // idle pins, then settle the model at time zero
    top_->phy_int_n = 0x7F;
    top_->phy_rx_ctl = 0;
    top_->phy_rxd = 0;
    top_->mdio = 3;
    top_->sim_ttc_lock = 0;
    top_->sim_local_lock = 0;
    setup_clocks();
    evaluate();

    wall_start_ = std::chrono::steady_clock::now();
    progress_step_ps_ = std::max<int64_t>(stim_.end_ps / 20, 10000000);
    next_progress_ps_ = progress_step_ps_;
    size_t next_control = 0;
    bool pending_eval = false;
    bool timed_out = false;

    // run events in time and phase order, one evaluation for all edges of an instant
    while (!queue_.empty()) {
        Event event = queue_.top();
        if (pending_eval && (event.time != now_ || event.phase != PHASE_EDGE)) {
            evaluate();
            pending_eval = false;
            if (context_->gotFinish()) break;
            if ((evaluations_ & 0xFFF) == 0 && options_.timeout_s > 0) {
                double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
                if (wall > options_.timeout_s) {
                    report_.fail("time-out after " + std::to_string(static_cast<int>(wall)) + " s at " +
                                 std::to_string(now_) + " ps");
                    timed_out = true;
                    break;
                }
            }
            continue;
        }
        queue_.pop();
        now_ = event.time;
        if (now_ >= next_progress_ps_) {
            progress(false);
            next_progress_ps_ += progress_step_ps_;
        }

        if (event.kind == Kind::Control) {
            const EventLine& line = *controls[next_control++];
            if (line.type == EventType::End) break;
            control(line);
            continue;
        }

        switch (event.kind) {
        case Kind::TxSample: tx_sample(event.index, event.level); break;
        case Kind::CoreStep: core_step(); pending_eval = true; break;
        case Kind::LocalStep: local_step(); pending_eval = true; break;
        case Kind::RxEdge:
            rx_edge(event.index, event.level);
            pending_eval = pending_eval || rx_running_[event.index];
            break;
        case Kind::RxLaunch: rx_launch(event.index); break;
        case Kind::TtcInputs:
            ttc_inputs_.falling_edge(now_);
            top_->ttc_sob = ttc_inputs_.sob;
            top_->ttc_eob = ttc_inputs_.eob;
            top_->ttc_choke = ttc_inputs_.choke;
            top_->ttc_error = ttc_inputs_.error;
            top_->ttc_busy = ttc_inputs_.busy;
            break;
        default: break;
        }
    }

    // check what is still open, then report
    if (!timed_out) finish();
    progress(true);
    uint64_t held = 0, cut = 0;
    for (const auto& driver : rx_driver_) {
        held += driver.frames_dropped_in_reset;
        cut += driver.frames_truncated;
    }
    std::fprintf(stderr, "tb: %llu frames not sent and %llu cut, PHY in reset or RXC stopped\n",
                 static_cast<unsigned long long>(held), static_cast<unsigned long long>(cut));
    std::fprintf(stderr, "tb: %llu evaluations, %llu trace lines, %llu other RTL lines\n",
                 static_cast<unsigned long long>(evaluations_), static_cast<unsigned long long>(trace_lines_),
                 static_cast<unsigned long long>(message_lines_));
    if (!report_.write(options_.out_dir + "/result.txt")) {
        std::fprintf(stderr, "tb: cannot write result.txt\n");
        return 1;
    }
    std::fprintf(stderr, "tb: %s\n", report_.failed() ? "FAIL" : "PASS");
    return report_.failed() ? 1 : 0;
}

// stdout is replaced by this stream, so every $display line arrives here
// with the time of the evaluation that printed it
struct LineCapture {
    std::string partial;
};

ssize_t capture_write(void* cookie, const char* data, size_t size) {
    auto* capture = static_cast<LineCapture*>(cookie);
    capture->partial.append(data, size);
    size_t start = 0;
    for (size_t end; (end = capture->partial.find('\n', start)) != std::string::npos; start = end + 1) {
        if (g_bench) g_bench->rtl_line(capture->partial.substr(start, end - start));
    }
    capture->partial.erase(0, start);
    return static_cast<ssize_t>(size);
}

void usage() {
    std::fprintf(stderr,
                 "usage: Vl0tp_top --stim DIR --out DIR [--timeout SECONDS] [--seed N] [--waves FILE]\n"
                 "  --seed N  start flops and RAMs at random values from seed N, not at zero\n");
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        bool has_value = i + 1 < argc;
        if (arg == "--stim" && has_value) options.stim_dir = argv[++i];
        else if (arg == "--out" && has_value) options.out_dir = argv[++i];
        else if (arg == "--timeout" && has_value) options.timeout_s = std::atof(argv[++i]);
        else if (arg == "--seed" && has_value) options.seed = std::atoi(argv[++i]);
        else if (arg == "--waves" && has_value) options.waves = argv[++i];
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            usage();
            return 2;
        }
    }
    if (options.stim_dir.empty() || options.out_dir.empty()) {
        usage();
        return 2;
    }
#if !VM_TRACE
    if (!options.waves.empty()) {
        std::fprintf(stderr, "tb: --waves needs a model built with WAVES=1\n");
        return 2;
    }
#endif

    // route RTL output through the line capture
    static LineCapture capture;
    cookie_io_functions_t functions{};
    functions.write = capture_write;
    std::FILE* stream = fopencookie(&capture, "w", functions);
    if (!stream) {
        std::perror("tb: fopencookie");
        return 2;
    }
    std::setvbuf(stream, nullptr, _IOLBF, 1 << 16);
    stdout = stream;

    // Start every flop and RAM at zero, as the device does after
    // configuration. A seed starts them at random values instead.
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->randReset(options.seed != 0 ? 2 : 0);
    context->randSeed(options.seed);
    context->fatalOnError(false);
    // Keep running after a failed check, so that every later one still reports.
    context->errorLimit(1 << 30);
    Verilated::addExitCb([](void*) {
        if (g_bench) g_bench->abandon("model exited on a fatal error");
    }, nullptr);

    int status;
    {
        Bench bench(options, context.get());
        g_bench = &bench;
        status = bench.run();
        std::fflush(stdout);
        g_bench = nullptr;
    }
    return status;
}
