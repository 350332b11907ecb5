// L0TP top-level testbench

#include <fcntl.h>
#include <sys/stat.h>
#include <sys/types.h>
#include <unistd.h>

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
#if TB_SAVABLE
#include "verilated_save.h"
#endif

#include "tb_clock.h"
#include "tb_mdio.h"
#include "tb_report.h"
#include "tb_rgmii.h"
#include "tb_state.h"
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

// Frames are handed to the ports this far ahead of their start time, in
// steps of the feed period, so that only a few are held at once.
constexpr int64_t READ_AHEAD_PS = 1000000000;
constexpr int64_t FEED_PERIOD_PS = 100000000;

// exit status of a planted stop, which mimics a killed run
constexpr int PLANTED_STOP_STATUS = 86;
constexpr char SAVE_MAGIC[] = "L0TP testbench save 1";
constexpr char SEAL_MAGIC[] = "L0TPSEAL";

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
                                    "TSOB", "WAIT", "COVF", "TCUT", "RXUP", "SPY",
                                    "SPYTAKE", "SPYDISC"};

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
    double rxc_spacing_ps = RXC_PORT_SPACING_PS;
    std::string save_path;
    double save_every_us = 0.0;
    bool restore = false;
    std::string run_id;
    double stop_at_us = -1.0;
    int stop_in_save = 0;
};

// stdout is replaced by this stream, so every $display line arrives here
// with the time of the evaluation that printed it
struct LineCapture {
    std::string partial;
};
LineCapture g_capture;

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

    bool open_outputs(const char* mode);
    std::vector<std::FILE*> output_files();
    std::vector<std::string> output_names() const;
    bool start_fresh();
    bool feed_frames(int64_t floor_ps);
    void check_planted_stop(int64_t next_ps);
#if TB_SAVABLE
    template <class Archive>
    void transfer(Archive& archive);
    bool save();
    bool restore();
#endif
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
    FrameReader frames_;
    FrameLine next_frame_;
    bool have_next_frame_ = false;
    bool frames_done_ = false;
    int64_t next_feed_ps_ = 0;
    std::vector<const EventLine*> controls_;
    uint64_t next_control_ = 0;

    // save points
    int64_t next_save_ps_ = 0;
    int64_t save_step_ps_ = 0;
    uint64_t saves_ = 0;
    std::vector<int64_t> output_sizes_;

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
    PhyResetMonitor phy_reset_monitor_[NUM_PORTS];
    uint64_t local_cycles_ = 0;
    int64_t local_edge_ps_ = 0;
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
    std::FILE* mdio_file_ = nullptr;
    uint64_t trace_lines_ = 0;
    uint64_t message_lines_ = 0;
    std::set<std::string> misplaced_;
};

bool Bench::open_outputs(const char* mode) {
    const std::string& out = options_.out_dir;
    trace_ = std::fopen((out + "/trace.txt").c_str(), mode);
    messages_ = std::fopen((out + "/messages.txt").c_str(), mode);
    mdio_file_ = std::fopen((out + "/mdio.txt").c_str(), mode);
    if (!trace_ || !messages_ || !mdio_file_) {
        report_.fail("cannot write to " + out);
        return false;
    }
    report_.set_note_file(messages_);
    for (auto& bus : mdio_) bus.set_file(mdio_file_);
    ttc_receiver_.open(out + "/ttc.txt", report_, mode);
    for (int port = 0; port < NUM_PORTS; ++port)
        tx_monitor_[port].open(port, out + "/tx" + std::to_string(port) + ".txt", report_, mode);
    return !report_.failed();
}

// every output file, in the order of output_names()
std::vector<std::FILE*> Bench::output_files() {
    std::vector<std::FILE*> files{trace_, messages_, ttc_receiver_.file()};
    for (auto& monitor : tx_monitor_) files.push_back(monitor.file());
    files.push_back(mdio_file_);
    return files;
}

std::vector<std::string> Bench::output_names() const {
    std::vector<std::string> names{"trace.txt", "messages.txt", "ttc.txt"};
    for (int port = 0; port < NUM_PORTS; ++port) names.push_back("tx" + std::to_string(port) + ".txt");
    names.push_back("mdio.txt");
    return names;
}

// Hand every frame that starts before the read-ahead limit to its port. A
// frame must reach its port before its start time, or the port may already
// have gone idle past it.
bool Bench::feed_frames(int64_t floor_ps) {
    int64_t limit = now_ + READ_AHEAD_PS;
    while (!frames_done_) {
        if (!have_next_frame_) {
            std::string error;
            have_next_frame_ = frames_.next(next_frame_, error);
            if (!have_next_frame_) {
                frames_done_ = true;
                if (!error.empty()) {
                    report_.fail(error);
                    return false;
                }
                break;
            }
            if (next_frame_.time_ps < floor_ps) {
                report_.fail(frames_.where() + ": frame starts at " + std::to_string(next_frame_.time_ps) +
                             " ps, read at " + std::to_string(now_) + " ps");
                return false;
            }
        }
        if (next_frame_.time_ps >= limit) break;
        rx_driver_[next_frame_.port].queue(std::move(next_frame_));
        have_next_frame_ = false;
    }
    next_feed_ps_ = now_ + FEED_PERIOD_PS;
    return true;
}

// Leave at once, with no output flushed, as a killed run does.
void Bench::check_planted_stop(int64_t next_ps) {
    if (options_.stop_at_us >= 0 && next_ps >= static_cast<int64_t>(options_.stop_at_us * 1e6)) {
        std::fprintf(stderr, "tb: planted stop at %.1f us\n", now_ * 1e-6);
        std::_Exit(PLANTED_STOP_STATUS);
    }
}

void Bench::setup_clocks() {
    const ClockSettings& clocks = stim_.clocks;
    core_clock_ = EdgeClock(CORE_HALF_PS, CORE_FIRST_PS, clocks.ttc_ppm, 0.0);
    local_clock_ = EdgeClock(LOCAL_HALF_PS, LOCAL_FIRST_PS, clocks.osc_ppm, 0.0);
    push(core_clock_.time(), PHASE_EDGE, Kind::CoreStep);
    push(local_clock_.time(), PHASE_EDGE, Kind::LocalStep);
    for (int port = 0; port < NUM_PORTS; ++port) {
        rx_clock_[port] = EdgeClock(RXC_HALF_PS, RXC_FIRST_PS + options_.rxc_spacing_ps * port,
                                    clocks.rxc_ppm[port], clocks.rxc_drift[port]);
        rx_running_[port] = true;
        rx_driver_[port].set_port(port);
        phy_reset_monitor_[port].set_port(port);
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
        if (((mdc & ~last_mdc_) >> side) & 1) mdio_[side].mdc_rising(now_, mdio_line_[side], report_);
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

    // take TX_EN from the pins in the high half of local_clk
    if (top_->sim_local_clk) {
        uint8_t tx_en = top_->phy_tx_ctl & 0x7F;
        for (int port = 0; port < NUM_PORTS; ++port)
            phy_reset_monitor_[port].transmit(local_cycles_, local_edge_ps_, (tx_en >> port) & 1);
    }

    uint8_t phy_reset_n = top_->phy_reset_n & 0x7F;
    if (phy_reset_n != last_phy_reset_n_) {
        std::fprintf(messages_, "%lld tb: PHY_RESET_N %02x\n", static_cast<long long>(now_), phy_reset_n);
        for (int port = 0; port < NUM_PORTS; ++port) {
            if ((last_phy_reset_n_ & ~phy_reset_n) >> port & 1)
                phy_reset_monitor_[port].reset_falls(local_cycles_, now_, report_);
        }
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

    if (local_level) {
        ++local_cycles_;
        local_edge_ps_ = now_;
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
    // count the frames that were never handed to a port
    uint64_t unread[NUM_PORTS] = {};
    std::string error;
    if (have_next_frame_) ++unread[next_frame_.port];
    while (!frames_done_ && frames_.next(next_frame_, error)) ++unread[next_frame_.port];
    if (!error.empty()) report_.fail(error);

    // close every interface and flag what was left unsent
    for (int port = 0; port < NUM_PORTS; ++port) {
        tx_monitor_[port].finish(report_);
        RgmiiReceiveDriver& driver = rx_driver_[port];
        uint64_t left = driver.pending() + driver.in_frame() + unread[port];
        if (left != 0)
            report_.fail("port " + std::to_string(port) + ": " + std::to_string(left) + " frames not sent by END");
    }
    ttc_receiver_.finish(report_);
    for (auto& bus : mdio_) bus.finish(report_);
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

// Idle pins, clocks, first evaluation and the stimulus queues of a new run
bool Bench::start_fresh() {
    for (const EventLine* event : controls_) push(event->time_ps, PHASE_SAMPLE, Kind::Control, 0, 0);
    for (const auto& event : stim_.events) {
        switch (event.type) {
        case EventType::Sob: case EventType::Eob: case EventType::Choke:
        case EventType::Error: case EventType::Busy:
            ttc_inputs_.queue(&event);
            break;
        default:
            break;
        }
    }

    top_->phy_int_n = 0x7F;
    top_->phy_rx_ctl = 0;
    top_->phy_rxd = 0;
    top_->mdio = 3;
    top_->sim_ttc_lock = 0;
    top_->sim_local_lock = 0;
    setup_clocks();
    evaluate();

    progress_step_ps_ = std::max<int64_t>(stim_.end_ps / 20, 10000000);
    next_progress_ps_ = progress_step_ps_;
    save_step_ps_ = static_cast<int64_t>(options_.save_every_us * 1e6);
    next_save_ps_ = save_step_ps_;
    return feed_frames(0);
}

int Bench::run() {
    // read events and clocks, and check every frame line unless the run resumes
    std::vector<std::string> errors;
    stim_ = read_stimulus(options_.stim_dir, errors, !options_.restore);
    std::string error;
    if (!frames_.open(options_.stim_dir, error)) errors.push_back(error);
    for (const auto& event : stim_.events) {
        switch (event.type) {
        case EventType::Sob: case EventType::Eob: case EventType::Choke:
        case EventType::Error: case EventType::Busy:
            break;
        default:
            controls_.push_back(&event);
            break;
        }
    }

    // resume from the save or start anew, and refuse to run on any error
    bool ready;
    if (options_.restore) {
#if TB_SAVABLE
        ready = restore();
#else
        report_.fail("--restore needs a model built with SAVABLE=1");
        ready = false;
#endif
    } else {
        ready = open_outputs("w");
    }
    for (const auto& line : errors) report_.fail(line);
    if (!ready || report_.failed()) {
        report_.write(options_.out_dir + "/result.txt");
        return 1;
    }
    if (options_.restore) {
        std::fprintf(stderr, "tb: resumed at %.1f us from save %llu, END at %.1f us\n", now_ * 1e-6,
                     static_cast<unsigned long long>(saves_), stim_.end_ps * 1e-6);
    } else {
        std::fprintf(stderr, "tb: %llu frames, %zu events, END at %.1f us\n",
                     static_cast<unsigned long long>(stim_.frame_count), stim_.events.size(), stim_.end_ps * 1e-6);
    }

#if VM_TRACE
    if (!options_.waves.empty()) {
        Verilated::traceEverOn(true);
        waves_.reset(new VerilatedFstC);
        top_->trace(waves_.get(), 99);
        waves_->open(options_.waves.c_str());
    }
#endif

    bool running = options_.restore || start_fresh();
    wall_start_ = std::chrono::steady_clock::now();
    bool pending_eval = false;
    bool timed_out = false;

    // run events in time and phase order, one evaluation for all edges of an instant
    while (running && !queue_.empty()) {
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

        // between two instants: feed the ports, save, or take a planted stop
        if (event.time > now_) {
            if (event.time >= next_feed_ps_ && !feed_frames(now_ + 1)) break;
#if TB_SAVABLE
            if (save_step_ps_ > 0 && event.time >= next_save_ps_) {
                next_save_ps_ += save_step_ps_;
                if (!save()) break;
            }
#endif
            check_planted_stop(event.time);
        }

        queue_.pop();
        now_ = event.time;
        if (now_ >= next_progress_ps_) {
            progress(false);
            next_progress_ps_ += progress_step_ps_;
        }

        if (event.kind == Kind::Control) {
            const EventLine& line = *controls_[next_control_++];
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
    uint64_t falls = 0;
    for (const auto& monitor : phy_reset_monitor_) falls += monitor.falls;
    std::fprintf(stderr, "tb: %llu falls of PHY_RESET_N checked against TX_EN on the pins\n",
                 static_cast<unsigned long long>(falls));
    std::fprintf(stderr, "tb: %llu MDIO frames on bus 0, %llu on bus 1\n", static_cast<unsigned long long>(mdio_[0].frames),
                 static_cast<unsigned long long>(mdio_[1].frames));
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

#if TB_SAVABLE
// Everything the testbench holds besides the Verilated model. The event
// queue travels as a list, because its order is fully set by time, phase
// and sequence number.
template <class Archive>
void Bench::transfer(Archive& archive) {
    std::vector<Event> events;
    if (!Archive::loading) {
        auto copy = queue_;
        for (; !copy.empty(); copy.pop()) events.push_back(copy.top());
    }
    archive(events, sequence_, now_, evaluations_, next_progress_ps_, progress_step_ps_);
    if (Archive::loading) {
        queue_ = decltype(queue_)();
        for (const auto& event : events) queue_.push(event);
    }

    archive(core_clock_, ttc_running_, ttc_stop_request_, ttc_start_request_, ttc_lock_);
    archive(local_clock_, osc_running_, osc_stop_request_, osc_start_request_, local_lock_);
    archive(rx_clock_, rx_running_, rx_stop_request_, rx_start_request_, rx_cycle_);
    for (auto& driver : rx_driver_) archive(driver);
    for (auto& monitor : tx_monitor_) archive(monitor);
    for (auto& monitor : phy_reset_monitor_) archive(monitor);
    archive(local_cycles_, local_edge_ps_);
    archive(ttc_inputs_, ttc_receiver_, mdio_[0], mdio_[1], mdio_line_, mdio_contention_);
    archive(last_txc_, last_mdc_, last_phy_reset_n_, trace_lines_, message_lines_, misplaced_);
    archive(frames_, next_frame_, have_next_frame_, frames_done_, next_feed_ps_, next_control_);
    archive(next_save_ps_, save_step_ps_, saves_, output_sizes_, report_, g_capture.partial);
}

// Write the whole state to a temporary file, seal it with its length and
// CRC, and rename it over the last save. A run stopped at any point
// therefore leaves either the old save or the new one, each complete, and
// output files at least as long as that save records.
bool Bench::save() {
    auto save_start = std::chrono::steady_clock::now();
    ++saves_;
    std::fflush(stdout);
    output_sizes_.clear();
    for (std::FILE* file : output_files()) {
        struct stat status;
        if (std::fflush(file) != 0 || fsync(fileno(file)) != 0 || fstat(fileno(file), &status) != 0) {
            report_.fail("cannot flush the outputs for save " + std::to_string(saves_));
            return false;
        }
        output_sizes_.push_back(status.st_size);
    }

    // write the model and the testbench
    std::string temporary = options_.save_path + ".tmp";
    {
        VerilatedSave stream;
        stream.open(temporary);
        if (!stream.isOpen()) {
            report_.fail("cannot write " + temporary);
            return false;
        }
        std::string magic = SAVE_MAGIC;
        std::string run_id = options_.run_id;
        stream << magic << run_id;
        stream << context_ << *top_;
        StateArchive<VerilatedSerialize, false> archive(stream);
        transfer(archive);
        stream.close();
    }

    // a planted stop in the middle of a save leaves half a temporary file
    int descriptor = ::open(temporary.c_str(), O_RDWR);
    struct stat status;
    if (descriptor < 0 || fstat(descriptor, &status) != 0) {
        report_.fail("cannot read back " + temporary);
        return false;
    }
    uint64_t length = static_cast<uint64_t>(status.st_size);
    if (options_.stop_in_save > 0 && saves_ == static_cast<uint64_t>(options_.stop_in_save)) {
        if (ftruncate(descriptor, static_cast<off_t>(length / 2)) != 0) std::perror("tb: ftruncate");
        std::fprintf(stderr, "tb: planted stop in save %llu at %.1f us\n", static_cast<unsigned long long>(saves_),
                     now_ * 1e-6);
        std::_Exit(PLANTED_STOP_STATUS);
    }

    // seal and rename
    std::vector<uint8_t> data(length);
    bool ok = pread(descriptor, data.data(), length, 0) == static_cast<ssize_t>(length);
    uint32_t crc = state_crc32(0, data.data(), data.size());
    std::vector<uint8_t> seal(SEAL_MAGIC, SEAL_MAGIC + 8);
    for (int k = 0; k < 8; ++k) seal.push_back(static_cast<uint8_t>(length >> 8 * k));
    for (int k = 0; k < 4; ++k) seal.push_back(static_cast<uint8_t>(crc >> 8 * k));
    ok = ok && pwrite(descriptor, seal.data(), seal.size(), static_cast<off_t>(length)) ==
                   static_cast<ssize_t>(seal.size());
    ok = fsync(descriptor) == 0 && ok;
    ok = ::close(descriptor) == 0 && ok;
    ok = ok && std::rename(temporary.c_str(), options_.save_path.c_str()) == 0;
    std::string folder = options_.save_path.substr(0, options_.save_path.find_last_of('/') + 1);
    int directory = ::open(folder.empty() ? "." : folder.c_str(), O_RDONLY);
    if (directory >= 0) {
        fsync(directory);
        ::close(directory);
    }
    if (!ok) {
        report_.fail("cannot seal " + temporary);
        return false;
    }
    auto save_end = std::chrono::steady_clock::now();
    std::fprintf(stderr, "tb: save %llu at %.1f us, %llu bytes in %.3f s, %.1f s into the session\n",
                 static_cast<unsigned long long>(saves_), now_ * 1e-6, static_cast<unsigned long long>(length),
                 std::chrono::duration<double>(save_end - save_start).count(),
                 std::chrono::duration<double>(save_end - wall_start_).count());
    return true;
}

// Check the seal, load the state, then cut every output back to the length
// it had at the save and append from there.
bool Bench::restore() {
    const std::string& path = options_.save_path;
    std::FILE* file = std::fopen(path.c_str(), "rb");
    std::vector<uint8_t> data;
    if (file) {
        uint8_t buffer[1 << 16];
        for (size_t got; (got = std::fread(buffer, 1, sizeof buffer, file)) > 0;)
            data.insert(data.end(), buffer, buffer + got);
        std::fclose(file);
    }
    if (data.size() < 20) {
        report_.fail("save " + path + ": missing or shorter than its seal");
        return false;
    }
    size_t length = data.size() - 20;
    uint64_t sealed_length = 0;
    uint32_t sealed_crc = 0;
    for (int k = 0; k < 8; ++k) sealed_length |= static_cast<uint64_t>(data[length + 8 + k]) << 8 * k;
    for (int k = 0; k < 4; ++k) sealed_crc |= static_cast<uint32_t>(data[length + 16 + k]) << 8 * k;
    if (std::memcmp(&data[length], SEAL_MAGIC, 8) != 0 || sealed_length != length ||
        state_crc32(0, data.data(), length) != sealed_crc) {
        report_.fail("save " + path + ": seal does not match its contents");
        return false;
    }

    VerilatedRestore stream;
    stream.open(path);
    std::string magic, run_id;
    stream >> magic >> run_id;
    if (magic != SAVE_MAGIC || run_id != options_.run_id) {
        report_.fail("save " + path + " belongs to run '" + run_id + "', not to '" + options_.run_id + "'");
        return false;
    }
    stream >> context_ >> *top_;
    StateArchive<VerilatedDeserialize, true> archive(stream);
    transfer(archive);
    stream.close();

    std::vector<std::string> names = output_names();
    if (output_sizes_.size() != names.size()) {
        report_.fail("save " + path + ": output lengths missing");
        return false;
    }
    for (size_t k = 0; k < names.size(); ++k) {
        std::string output = options_.out_dir + "/" + names[k];
        struct stat status;
        if (stat(output.c_str(), &status) != 0 || status.st_size < output_sizes_[k] ||
            truncate(output.c_str(), output_sizes_[k]) != 0) {
            report_.fail(output + ": shorter than at the save, or cannot be cut back");
            return false;
        }
    }
    return open_outputs("a");
}
#endif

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
                 "                 [--rxc-spacing PS] [--save FILE --save-every-us US [--restore] --run-id TEXT]\n"
                 "                 [--stop-at-us US] [--stop-in-save N]\n"
                 "  --seed N            start flops and RAMs at random values from seed N, not at zero\n"
                 "  --rxc-spacing PS    phase step between the receive clocks of neighbouring ports\n"
                 "  --save FILE         save the whole state to FILE every --save-every-us of simulated time\n"
                 "  --restore           resume from FILE, which must carry the same --run-id\n"
                 "  --stop-at-us US     planted stop: leave at once at that simulated time\n"
                 "  --stop-in-save N    planted stop: leave half-way through writing save N\n");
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
        else if (arg == "--rxc-spacing" && has_value) options.rxc_spacing_ps = std::atof(argv[++i]);
        else if (arg == "--save" && has_value) options.save_path = argv[++i];
        else if (arg == "--save-every-us" && has_value) options.save_every_us = std::atof(argv[++i]);
        else if (arg == "--restore") options.restore = true;
        else if (arg == "--run-id" && has_value) options.run_id = argv[++i];
        else if (arg == "--stop-at-us" && has_value) options.stop_at_us = std::atof(argv[++i]);
        else if (arg == "--stop-in-save" && has_value) options.stop_in_save = std::atoi(argv[++i]);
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
#if !TB_SAVABLE
    if (!options.save_path.empty()) {
        std::fprintf(stderr, "tb: --save needs a model built with SAVABLE=1\n");
        return 2;
    }
#endif
    if ((options.restore || options.save_every_us > 0) && (options.save_path.empty() || options.run_id.empty())) {
        usage();
        return 2;
    }

    // route RTL output through the line capture
    cookie_io_functions_t functions{};
    functions.write = capture_write;
    std::FILE* stream = fopencookie(&g_capture, "w", functions);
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
