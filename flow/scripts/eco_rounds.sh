#!/bin/sh
# ECO: check and repair rounds of the route
# Round 1 is routed by the ECO's own script. Each round's database passes when
# the router's check finds no new marker and sign-off's routing check passes
# it; otherwise eco_repair.tcl routes the named nets again in a session of its
# own and the next round is checked. Four rounds at most. The passing round's
# database goes to eco_finish.tcl.
# Environment: TNR_OPENROAD (the OpenROAD command), TNR_SCRIPTS, TNR_ECO_BASE,
# TNR_ECO_STEM (8_ghost_status), TNR_ECO_START (7_eco_base), TNR_ECO_SIGNOFF
# (signoff/tnr_ghost_status.toml), RESULTS_DIR, REPORTS_DIR, LOG_DIR, NUM_CORES.
set -eu
: "${TNR_ECO_STEM:?}" "${TNR_ECO_START:?}" "${TNR_ECO_SIGNOFF:?}"
root=$(cd "$TNR_SCRIPTS/../.." && pwd)
round=1
while :; do
	stem=${TNR_ECO_STEM}_route_$round
	test -s "$RESULTS_DIR/$stem.odb" || { echo "eco_rounds: no $stem.odb"; exit 1; }
	markers=$REPORTS_DIR/${TNR_ECO_STEM}_markers_$round.txt
	test -f "$markers" || { echo "eco_rounds: no $markers"; exit 1; }
	if [ ! -s "$markers" ]; then
		# The router's check found nothing new: sign-off's routing check judges
		out=$REPORTS_DIR/${TNR_ECO_STEM}_routing_$round
		rm -rf "$out"
		echo "eco_rounds: round $round, sign-off's routing check"
		set +e
		(cd "$root" && signoff run "$TNR_ECO_SIGNOFF" --only routing -j "$NUM_CORES" \
			-D results="$RESULTS_DIR" -D final="$stem" -D base="$TNR_ECO_BASE" --out "$out") \
			> "$LOG_DIR/${TNR_ECO_STEM}_routing_$round.log" 2>&1
		set -e
		if grep -Eq '^PASS +routing( |$)' "$LOG_DIR/${TNR_ECO_STEM}_routing_$round.log"; then
			echo "eco_rounds: round $round passes both checks"
			break
		fi
		if ! grep -Eq '^FAIL +routing( |$)' "$LOG_DIR/${TNR_ECO_STEM}_routing_$round.log"; then
			tail -20 "$LOG_DIR/${TNR_ECO_STEM}_routing_$round.log"
			echo "eco_rounds: sign-off's routing check gave no verdict on round $round"
			exit 1
		fi
		test -s "$out/routing/violations.txt" || { echo "eco_rounds: routing failed without violations.txt"; exit 1; }
		echo "eco_rounds: round $round, sign-off's routing markers:"
		cat "$out/routing/violations.txt"
	else
		echo "eco_rounds: round $round, router-check markers:"
		cat "$markers"
	fi
	if [ "$round" -ge 4 ]; then
		echo "eco_rounds: markers remain after four rounds"
		exit 1
	fi
	TNR_ECO_ROUND=$round $TNR_OPENROAD -no_splash -log "$LOG_DIR/${TNR_ECO_STEM}_repair_$round.log" \
		"$TNR_SCRIPTS/eco_repair.tcl" > /dev/null || { tail -20 "$LOG_DIR/${TNR_ECO_STEM}_repair_$round.log"; exit 1; }
	grep '^eco_repair:' "$LOG_DIR/${TNR_ECO_STEM}_repair_$round.log"
	round=$((round + 1))
done
TNR_ECO_ROUTED=${TNR_ECO_STEM}_route_$round $TNR_OPENROAD -no_splash -log "$LOG_DIR/${TNR_ECO_STEM}_finish.log" \
	"$TNR_SCRIPTS/eco_finish.tcl" > /dev/null || { tail -20 "$LOG_DIR/${TNR_ECO_STEM}_finish.log"; exit 1; }
grep -E '^(eco_finish|summary):' "$LOG_DIR/${TNR_ECO_STEM}_finish.log"
