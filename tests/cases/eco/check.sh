#!/bin/sh
# the edit list made for the pair must pass, the hand-made wrong one must fail,
# and the wide decode missed by random patterns must be caught by the proof
here=$(dirname "$0")
work=$(mktemp -d "${TMPDIR:-/tmp}/eco_tiny_XXXXXX")
liberty="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
run() {
    python3 "$here/../../../scripts/eco_patch.py" --liberty "$liberty" --proof-dir "$work" "$@"
}

run --old "$here/old.v" --new "$here/new.v" --hold scan_en=0 --out "$work/tiny.json" --check \
    || { echo "FAIL the edit list made for the pair does not check"; exit 1; }
if run --old "$here/old.v" --new "$here/new.v" --hold scan_en=0 --check "$here/wrong_edits.json"; then
    echo "FAIL the wrong edit list was accepted"
    exit 1
fi
echo "PASS the wrong edit list was refused"

# q takes a clear when all 40 bits of r are set, which no random pattern hits
run --old "$here/wide_old.v" --new "$here/wide_new.v" --out "$work/wide.json" --check \
    --report "$work/wide.txt" || { echo "FAIL the wide pair was not proved"; exit 1; }
grep -q '^round 1: 0 changed endpoints, q$_DFF_PP0_/D differs$' "$work/wide.txt" \
    || { echo "FAIL random patterns alone were expected to miss q/D"; exit 1; }
grep -q '^proved equal by ABC cec after' "$work/wide.txt" \
    || { echo "FAIL the wide pair has no proof"; exit 1; }
grep -q '"pin": "D"' "$work/wide.json" || { echo "FAIL the wide edit list does not rewire q/D"; exit 1; }
echo "PASS the proof caught the wide decode that random patterns missed"

# only the load enable of the bank changed, so one enable is copied and no mux
run --old "$here/bank_old.v" --new "$here/bank_new.v" --hold scan_en=0 --out "$work/bank.json" --check \
    --report "$work/bank.txt" || { echo "FAIL the bank pair was not proved"; exit 1; }
grep -q '^substitution: load_buf -> .*, 2 cells, fixes 8 endpoints$' "$work/bank.txt" \
    || { echo "FAIL the bank enable was not substituted"; exit 1; }
grep -q '^added instances: 2 (2 logic)$' "$work/bank.txt" \
    || { echo "FAIL the bank patch copies more than the enable"; exit 1; }
if grep -q '"master": "sg13g2_mux2' "$work/bank.json"; then
    echo "FAIL the bank patch copies the muxes"
    exit 1
fi
echo "PASS the bank was fixed by substituting its enable"
rm -rf "$work"
