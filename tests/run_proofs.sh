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

# Prove the mutant equal to the design at its outputs
echo "proofs: sent_count_equiv (sby, k-induction on z3)"
(cd "$out" && timeout "$limit" sby -f sent_count_equiv.sby > sent_count_equiv.log 2>&1)
code=$?
grep 'summary\|DONE' "$out/sent_count_equiv.log" | sed 's/^SBY *[0-9:]* //'
if [ $code -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$out/sent_count_equiv.log"; then
    echo "proofs FAILED: sent_count_equiv (exit $code), see $out/sent_count_equiv.log"
    exit 1
fi
echo "proofs passed"
