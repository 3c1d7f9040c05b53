#!/bin/bash
# Copies of lane units with one planted fault each, for make test-lane-checks.
# Usage: tb/plant_lane_faults.sh OUT_DIR [SOURCE_DIR]
#
# Every fault stays off unless the run has +fault=NAME, so that one build of
# the bench serves them all. Each edit of a fault is applied on its own, and
# one that changes nothing stops the script, since that part of the fault
# would then be missing while its other edits still show.
set -euo pipefail

out=$1
source_dir=${2:-rtl/lane}
mkdir -p "$out"

plant() {
    local unit=$1 name=$2
    shift 2
    local source=$source_dir/$unit.v
    local copy=$out/$unit.v

    [ -f "$copy" ] || cp "$source" "$copy"
    if ! grep -q 'reg planted_' "$copy"; then
        perl -0pi -e 's/\n\);\n/\n);\n\n    reg planted_'"$name"';\n    initial planted_'"$name"' = \$test\$plusargs("fault='"$name"'");\n/' "$copy"
    else
        perl -0pi -e 's/(\n    reg planted_\w+;\n)/${1}    reg planted_'"$name"';\n    initial planted_'"$name"' = \$test\$plusargs("fault='"$name"'");\n/' "$copy"
    fi

    local before number=0 edit
    before=$(grep -c "planted_$name" "$copy")
    for edit in "$@"; do
        number=$((number + 1))
        cp "$copy" "$copy.before"
        perl -0pi -e "$edit" "$copy"
        if cmp -s "$copy" "$copy.before"; then
            echo "plant_lane_faults: $name edit $number of $# changed nothing in $source"
            exit 1
        fi
        rm "$copy.before"
    done
    if [ "$(grep -c "planted_$name" "$copy")" -le "$before" ]; then
        echo "plant_lane_faults: $name found nothing to change in $source"
        exit 1
    fi
}

# queue context engine reads its bank again in the cycle after its read
plant lane_qctx qctx_extra_read \
    's/(bank_ce\[bank\] <= clearing \|\| pdu_read \|\| engine_access)/${1} || (planted_qctx_extra_read \&\& (state == WAIT) \&\& (op_bank == bank))/'

# header checks load in every cycle
plant lane_hdr hdr_check_every_cycle \
    's/if \(check_valid\) begin/if (check_valid || planted_hdr_check_every_cycle) begin/'

# entry 3 of every one-bit FIFO written in every cycle
plant lane_fifo fifo_entry_every_cycle \
    's/if \(write && \(write_index == entry\)\) begin(\n\s*value <= push_data;)/if ((write \&\& (write_index == entry)) || (planted_fifo_entry_every_cycle \&\& (WIDTH == 1) \&\& (DEPTH > 3) \&\& (entry == 3))) begin${1}/'

# quarantine buffer macro enabled by a pop
plant lane_qbuf qbuf_access_on_pop \
    's/(sram_ce <= write \|\| read_accept)/${1} || (planted_qbuf_access_on_pop \&\& pop)/'

# request port queues never load their register straight from a push
plant lane_outq outq_no_direct \
    's/(assign direct        = push && fifo_empty && register_free && !hold)/${1} \&\& !planted_outq_no_direct/'

# commits refilled from the queue beside our own lookup to the same bank
plant lane_outq outq_refill_ignores_hold \
    's/(assign refill        = !fifo_empty && register_free) && !hold/${1} \&\& (!hold || planted_outq_refill_ignores_hold)/'

# beat register loads in every cycle
plant lane_rx rx_load_every_cycle \
    's/if \(issue\) begin(\n\s*beat_data)/if (issue || planted_rx_load_every_cycle) begin$1/'

# commit loaded beside our own lookup to the same bank
plant lane_cmd cmd_no_bank_hold \
    's/(assign commit_hold = )/${1}!planted_cmd_no_bank_hold \&\& /'

# delay line entry 5 never written
plant lane_dly dly_entry_not_written \
    's/(\.enable    \(beat_valid && \(write_index == entry\))\)/${1} \&\& !(planted_dly_entry_not_written \&\& (entry == 5)))/'

# second header beat not captured
plant lane_hdr hdr_second_not_captured \
    's/(u_gate1 \(\n(?:.*\n)*?\s*\.enable    \()second\)/${1}second \&\& !planted_hdr_second_not_captured)/'

# lookup pushed at first beats as well
plant lane_hdr hdr_lookup_at_first \
    's/(assign lookup_push   = second)/${1} || (planted_hdr_lookup_at_first \&\& beat_valid \&\& beat_first)/'

# PDU word taken from the neighbouring bank
plant lane_qctx qctx_word_from_other_bank \
    's/(pdu_word <= bank_rdata\[pdu_bank2)/${1} ^ {1'"'"'b0, planted_qctx_word_from_other_bank}/'

# quarantine mark sets the wrong bit
plant lane_qctx qctx_mark_wrong_bit \
    's/\(op_word \| 64'"'"'d2\)/(op_word | (planted_qctx_mark_wrong_bit ? 64'"'"'d4 : 64'"'"'d2))/'

# clearing writes ones into bit 0
plant lane_qctx qctx_clear_nonzero \
    's/(bank_wdata <= (?:clearing \? )?)64'"'"'d0/${1}{63'"'"'d0, planted_qctx_clear_nonzero}/'

# a pop of an empty ring moves its head
plant lane_qbuf qbuf_pop_when_empty \
    's/(head <= head \+ \{5'"'"'d0, )pop_taken\}/${1}(pop_taken || (planted_qbuf_pop_when_empty \&\& pop))}/'

# firmware read answered a cycle early
plant lane_qbuf qbuf_read_early \
    's/(read_done     <= )read_pending2;/${1}planted_qbuf_read_early ? read_pending1 : read_pending2;/'

# delay line output register reloaded while it waits
plant lane_dly dly_reload_while_waiting \
    's/(\n        )if \(move\) begin(\n            out_data)/${1}if (move || (planted_dly_reload_while_waiting \&\& out_valid \&\& !out_ready)) begin${2}/'

# one PDU more waiting for its verdict than the pipeline is built for
plant lane_rx rx_verdict_over_limit \
    's/\(verdicts_pending < VERDICT_MAX\)/(verdicts_pending < VERDICT_MAX + {5'"'"'d0, planted_rx_verdict_over_limit})/'

# beat register takes a wrong queue number
plant lane_rx rx_wrong_qid \
    's/(beat_qid   <= head_qid);/${1} ^ {8'"'"'d0, planted_rx_wrong_qid};/'

# FIFO reports full with one entry
plant lane_fifo fifo_full_at_one \
    's/(assign full  = \(count == DEPTH\));/${1} || (planted_fifo_full_at_one \&\& (count == 1));/'

# sweep request reloaded while it waits
plant lane_cmd cmd_sweep_reload \
    's/(\n        )if \(sweep_start\) begin(\n            sw_qid)/${1}if (sweep_start || (planted_cmd_sweep_reload \&\& sw_valid \&\& !sw_ready)) begin${2}/'

# answer FIFO popped when empty
plant lane_cmd cmd_pop_empty_answers \
    's/\.pop       \(applied_pop && !applied_fifo_empty\)/.pop       (applied_pop \&\& (!applied_fifo_empty || planted_cmd_pop_empty_answers))/'

# request port register refilled with the push data
plant lane_outq outq_refill_wrong_entry \
    's/(out_data <= )fifo_head;/${1}planted_outq_refill_wrong_entry ? push_data : fifo_head;/'

# rx_ready raised while the contexts are cleared
plant lane_rx rx_ready_while_clearing \
    's/(ready     <= )enable &&/${1}(enable || planted_rx_ready_while_clearing) \&\&/'

# rx_ready taken from the buffer's occupancy before this cycle's beats, so
# a beat can arrive with the buffer full
plant lane_rx rx_ready_late \
    's/\(occupancy_next != 2'"'"'d2\)/((planted_rx_ready_late ? occupancy : occupancy_next) != 2'"'"'d2)/'

# the same late rx_ready, with the buffer's push held off while it is full,
# so that the beat is dropped
plant lane_rx rx_beat_dropped \
    's/\(planted_rx_ready_late \?/((planted_rx_ready_late || planted_rx_beat_dropped) ?/' \
    's/(\n    wire         buffer_empty;)/${1}\n    wire         buffer_full;/' \
    's/\.push      \(accept\),\n(\s*)\.write     \(accept\),/.push      (accept \&\& !(planted_rx_beat_dropped \&\& buffer_full)),\n${1}.write     (accept \&\& !(planted_rx_beat_dropped \&\& buffer_full)),/' \
    's/\.full      \(\)/.full      (buffer_full)/'

# request queues clear full while their register is free, forgetting that
# hold can keep the refill back
plant lane_outq outq_full_ignores_hold \
    's/(assign full          = fifo_full);/${1} \&\& !(planted_outq_full_ignores_hold \&\& register_free);/'

# final verdict does not wait for room in the event queue, and the queue
# drops an entry pushed while it is full and nothing leaves
plant lane_cmd cmd_event_queue_overrun \
    's/(\&\& !\(b_event \&\& event_full)\)/${1} \&\& !planted_cmd_event_queue_overrun)/'
plant lane_outq cmd_event_queue_overrun \
    's/\.push      \(push && !direct\),\n(\s*)\.write     \(push\),/.push      (push \&\& !direct \&\& !(planted_cmd_event_queue_overrun \&\& fifo_full \&\& !refill)),\n${1}.write     (push \&\& !(planted_cmd_event_queue_overrun \&\& fifo_full \&\& !refill)),/'

# a new quarantine mark's qid written over the mark waiting for its write
plant lane_cmd cmd_mark_qid_overwritten \
    's/mark_qid\[mark_alloc\] <= b_qid;/mark_qid[planted_cmd_mark_qid_overwritten ? mark_land : mark_alloc] <= b_qid;/'
