#!/bin/bash
set -u
out=$1
mkdir -p "$out"
common="rtl/common/async_fifo.sv rtl/common/cdc_handshake.sv rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv rtl/prim/BB.sv"
failures=0

mutant() {
    local name=$1 file=$2 expression=$3 expected=$4
    mkdir -p "$out/$name"
    sed -e "$expression" "rtl/host/$file" > "$out/$name/$file"
    if cmp -s "rtl/host/$file" "$out/$name/$file"; then
        echo "host-mutants: $name does not change $file"
        failures=$((failures + 1))
        return
    fi
    local sources
    sources=$(ls rtl/host/*.sv | grep -v "/$file\$")
    iverilog -g2012 -Irtl/host -o "$out/$name/tb.vvp" tests/unit/host/host_port_tb.sv \
        "$out/$name/$file" $sources $common 2> "$out/$name/iverilog.log" || {
        echo "host-mutants: $name does not build"
        failures=$((failures + 1))
        return
    }
    timeout 600 vvp -n "$out/$name/tb.vvp" > "$out/$name/sim.log" 2>&1
    if grep -q '^PASS' "$out/$name/sim.log" || ! grep -q "$expected" "$out/$name/sim.log"; then
        echo "host-mutants: $name was not caught"
        failures=$((failures + 1))
    else
        echo "host-mutants: $name caught ($(grep -c ERROR "$out/$name/sim.log") errors)"
    fi
}

# the same against the bridge testbench, which sweeps TXE_N patterns and reset clocks
bridge_mutant() {
    local name=$1 expression=$2 expected=$3
    mkdir -p "$out/$name"
    sed -e "$expression" rtl/host/usb_bridge.sv > "$out/$name/usb_bridge.sv"
    if cmp -s rtl/host/usb_bridge.sv "$out/$name/usb_bridge.sv"; then
        echo "host-mutants: $name does not change usb_bridge.sv"
        failures=$((failures + 1))
        return
    fi
    iverilog -g2012 -Irtl/host -o "$out/$name/tb.vvp" tests/unit/host/usb_bridge_tb.sv \
        "$out/$name/usb_bridge.sv" rtl/common/cdc_sync.sv rtl/prim/BB.sv 2> "$out/$name/iverilog.log" || {
        echo "host-mutants: $name does not build"
        failures=$((failures + 1))
        return
    }
    timeout 600 vvp -n "$out/$name/tb.vvp" > "$out/$name/sim.log" 2>&1
    if grep -q '^PASS' "$out/$name/sim.log" || ! grep -q "$expected" "$out/$name/sim.log"; then
        echo "host-mutants: $name was not caught"
        failures=$((failures + 1))
    else
        echo "host-mutants: $name caught ($(grep -c ERROR "$out/$name/sim.log") errors)"
    fi
}

# without the replay the writer skips words during a stall, and the first one lost can be
# a reply word, after which the host waits for a reply that never comes
mutant no_rewind usb_bridge.sv \
    's/        if (resend_due) begin/        if (1'"'"'b0) begin/' \
    'readout word\|unexpected packet header\|no reply'
mutant no_stall_detection usb_bridge.sv \
    's/            if (edge_missed)/            if (1'"'"'b0)/' \
    'beyond the'
mutant no_commit_delay usb_bridge.sv \
    's/ro_accepted <= accepted_delay\[1\];/ro_accepted <= accepted_raw;/' \
    'beyond the'
mutant early_freeze usb_bridge.sv \
    's/^\( *\)if (!stall)$/\1if (!stall \&\& !edge_missed)/' \
    'after usb reset'
mutant reset_drops_commits usb_bridge.sv \
    's/            accepted_delay\[1\] <= accepted_delay\[0\];/            accepted_delay[1] <= rst ? ro_accepted : accepted_delay[0];/' \
    'after usb reset'
mutant async_write_stop usb_bridge.sv \
    's/assign usb_wr_n   = !write_live;/assign usb_wr_n   = !write_live || rst;/' \
    'after usb reset'
mutant no_write_hold usb_bridge.sv \
    's/assign write_live = write_strobe \&\& !write_held;/assign write_live = write_strobe;/' \
    'readout word'
mutant early_receive_commit usb_bridge.sv \
    's/rx_commit_pointer <= rx_written\[1\];/rx_commit_pointer <= rx_written[0];/' \
    'beyond the words the bridge gave'
mutant no_timeout regbus_fabric.sv \
    's/|| timer == 9.(TIMEOUT_CLOCKS - 1)//' \
    'no reply'
mutant no_cut_padding host_protocol.sv \
    's/assign from_fifo   = forward \&\& !request_cut;/assign from_fifo   = forward;/' \
    'no reply'
bridge_mutant no_rewind_sweep \
    's/        if (resend_due) begin/        if (1'"'"'b0) begin/' \
    'bridge took word'
bridge_mutant stall_resend_no_advance \
    's/send_after = present_word ? resend_pointer + 5'"'"'d1 : resend_pointer;/send_after = resend_pointer;/' \
    'bridge took word'
bridge_mutant deferred_word_not_held \
    's/assign write_held = txe_n_in \&\& (write_sent || write_deferred);/assign write_held = txe_n_in \&\& write_sent;/' \
    'bridge took word'
bridge_mutant deferred_word_not_resent \
    's/assign resend_due     = (write_sent || write_deferred) \&\& !stall;/assign resend_due     = write_sent \&\& !stall;/' \
    'bridge took word'
bridge_mutant reset_drops_commits_sweep \
    's/            accepted_delay\[1\] <= accepted_delay\[0\];/            accepted_delay[1] <= rst ? ro_accepted : accepted_delay[0];/' \
    'committed at the end of a reset'

# the software request put back on the asynchronous set of the USB reset
top_mutant() {
    local name=$1 expression=$2 expected=$3
    mkdir -p "$out/$name"
    sed -e "$expression" rtl/top/ellesmere_top.sv > "$out/$name/ellesmere_top.sv"
    if cmp -s rtl/top/ellesmere_top.sv "$out/$name/ellesmere_top.sv"; then
        echo "host-mutants: $name does not change ellesmere_top.sv"
        failures=$((failures + 1))
        return
    fi
    python3 tests/unit/host/usb_reset_check.py --out "$out/$name/check" --top "$out/$name/ellesmere_top.sv" \
        $(find rtl -name '*.sv' -not -path 'rtl/prim/*' | sort) > "$out/$name/check.log" 2>&1
    if [ $? -eq 0 ] || ! grep -q "$expected" "$out/$name/check.log"; then
        echo "host-mutants: $name was not caught"
        failures=$((failures + 1))
    else
        echo "host-mutants: $name caught ($(grep -c 'reaches' "$out/$name/check.log") paths)"
    fi
}

top_mutant async_software_usb_reset \
    's/assign usb_reset_arst = !main_lock || !usb_lock || usb_clock_lost;/assign usb_reset_arst = !main_lock || !usb_lock || usb_clock_lost || (requests_allowed \&\& reset_request[5]);/' \
    'register lock_age in clk_dsp reaches'

exit $((failures != 0))
