#!/bin/bash
# Mutant equivalence proofs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${PROOFS_OUT:-build/proofs}
limit=${PROOF_TIMEOUT:-600}

# Copy the design and the proof into a folder of their own
rm -rf "$out"
mkdir -p "$out"
cp rtl/link_tx.sv rtl/crc32_byte.sv tests/formal/sent_count_equiv.sv tests/formal/sent_count_equiv.sby "$out/"
cp rtl/vault_window.sv tests/formal/clock_gate_free.sv tests/formal/issue_slot_equiv.sv tests/formal/issue_slot_equiv.sby "$out/"
cp tests/formal/size_known_equiv.sv tests/formal/size_known_equiv.sby tests/formal/size_start_equiv.sv tests/formal/size_start_equiv.sby "$out/"
cp rtl/link_rx.sv tests/formal/discard_reset_equiv.sv tests/formal/discard_reset_equiv.sby "$out/"

# Write the sent-count mutant of link_tx: the sent count loads at every tail end, even while the link is down or
# an INIT answer starts. The script stops when the RTL no longer holds the block that it rewrites.
echo "proofs: writing the sent-count mutant of link_tx"
python3 - "$out" <<'PYTHON' || { echo "proofs FAILED: mutant not written"; exit 1; }
import sys
out = sys.argv[1]
source = open(out + "/link_tx.sv").read()
block = """            if (!link_up || (own_start && answer_due)) begin
                fresh_q <= 1'b1;
            end else if (in_packet_next && !frame_next && last_byte && !init_end) begin
                returned_sent_q <= returned_latch_q;
                fresh_q <= 1'b0;
            end
"""
mutant = """            if (!link_up || (own_start && answer_due)) begin
                fresh_q <= 1'b1;
            end else if (in_packet_next && !frame_next && last_byte && !init_end) begin
                fresh_q <= 1'b0;
            end
            if (in_packet_next && !frame_next && last_byte && !init_end) begin
                returned_sent_q <= returned_latch_q;
            end
"""
if source.count(block) != 1 or source.count("module link_tx (") != 1:
    sys.exit("link_tx.sv does not hold the sent-count block once")
source = source.replace(block, mutant).replace("module link_tx (", "module link_tx_mutant (")
open(out + "/link_tx_mutant.sv", "w").write(source)
PYTHON

# Write the size-flag mutants of link_tx and the discard-flag mutant of link_rx. Each change must match its text
# exactly once in the RTL.
echo "proofs: writing the size-flag mutants of link_tx and the discard-flag mutant of link_rx"
python3 - "$out" <<'PYTHON' || { echo "proofs FAILED: mutant not written"; exit 1; }
import sys
out = sys.argv[1]

def write_mutant(design, mutant, changes):
    source = open(f"{out}/{design}.sv").read()
    for old, new in changes + [(f"module {design} (", f"module {mutant} (")]:
        if source.count(old) != 1:
            sys.exit(f"{design}.sv does not hold this text once:\n{old}")
        source = source.replace(old, new)
    open(f"{out}/{mutant}.sv", "w").write(source)

# Hold the size flag of link_tx at 1 from reset on
write_mutant("link_tx", "link_tx_size_known", [
    ("""            index_q <= 6'd0;
            size_known_q <= 1'b0;
""", """            index_q <= 6'd0;
            size_known_q <= 1'b1;
"""),
    ("""                index_q <= 6'd1;
                size_known_q <= 1'b0;
""", """                index_q <= 6'd1;
                size_known_q <= 1'b1;
"""),
])

# Invert own_start in the logic of the size flag alone, which then sets in idle cycles and holds when an own
# packet starts
write_mutant("link_tx", "link_tx_size_start", [
    ("""                index_q <= 6'd1;
                size_known_q <= 1'b1;
                tail_word_q <= 3'd1;
""", """                index_q <= 6'd1;
                tail_word_q <= 3'd1;
"""),
    ("""                // A stream gap inside a packet means its source was cut short
                mode_q <= MODE_IDLE;
""", """                // A stream gap inside a packet means its source was cut short
                mode_q <= MODE_IDLE;
                size_known_q <= 1'b1;
"""),
])

# Drop the reset of the discard flag in link_rx, which leaves a plain register
write_mutant("link_rx", "link_rx_discard_reset", [
    ("""            active_q <= 1'b0;
            discard_q <= 1'b0;
""", """            active_q <= 1'b0;
"""),
    ("""                active_q <= 1'b1;
                discard_q <= 1'b0;
""", """                active_q <= 1'b1;
"""),
    ("""                if (format_bad) begin
                    discard_q <= 1'b1;
                end
""", ""),
    ("""    // Capture header and tail fields
""", """    // Keep the discard flag through a reset
    always_ff @(posedge clk) begin
        if (frame_q) begin
            discard_q <= 1'b0;
        end else if (active_q && format_bad) begin
            discard_q <= 1'b1;
        end
    end

    // Capture header and tail fields
"""),
])
PYTHON

# Check that the issue-slot proof still states the window's expression, at the chip's window depth
if [ "$(grep -c 'assign issue_slot\[1\] = slot_next ^ (bank_issue\[0\] & first_in\[0\]);' rtl/vault_window.sv)" != 1 ] ||
    ! grep -q 'parameter int WINDOW_DEPTH = 8' rtl/hornpipe.sv; then
    echo "proofs FAILED: vault_window.sv or the window depth no longer match issue_slot_equiv"
    exit 1
fi

# Prove each mutant equal to the design at its outputs
failed=0
for proof in sent_count_equiv issue_slot_equiv size_known_equiv size_start_equiv discard_reset_equiv; do
    echo "proofs: $proof (sby, k-induction on z3)"
    (cd "$out" && timeout "$limit" sby -f $proof.sby > $proof.log 2>&1)
    code=$?
    grep 'summary\|DONE' "$out/$proof.log" | sed 's/^SBY *[0-9:]* //'
    if [ $code -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$out/$proof.log"; then
        echo "proofs FAILED: $proof (exit $code), see $out/$proof.log"
        failed=$((failed + 1))
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "proofs passed"
