#!/usr/bin/env bash
# Lockstep bench runs

# Take the bench binary, the log folder, the runs and the periods, and pass the rest to every run
binary=$1
logs=$2
runs=$3
periods=$4
shift 4

if [ ! -x "$binary" ]; then
	echo "lockstep: no bench binary at $binary"
	exit 1
fi

failed=0
total=0
for period in $periods; do
	for run in $runs; do
		log=$logs/$run.$period.log
		start=$(date +%s.%N)
		"$binary" +test=$run +period_ns=$period "$@" > "$log" 2>&1
		seconds=$(echo "$(date +%s.%N) - $start" | bc)
		total=$(echo "$total + $seconds" | bc)

		# Pass a run only with the bench's verdict, no mismatch and a nonzero count of compared cycles
		last=$(grep -v '^- ' "$log" | tail -1)
		summary=$(grep -m 1 '^- lockstep: [0-9]* core cycles compared' "$log")
		cycles=$(echo "$summary" | awk '{print $3}')
		mismatches=$(echo "$summary" | awk '{print $7}')
		text=${summary#- lockstep: }
		text=${text:-no lockstep summary}
		if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" \
			&& [ -n "$summary" ] && [ "$mismatches" = 0 ] && [ "${cycles:-0}" -gt 0 ]; then
			printf 'PASS  %-13s %s ns %6.1f s  %s\n' "$run" "$period" "$seconds" "$text"
		else
			printf 'FAIL  %-13s %s ns %6.1f s  %s, see %s\n' "$run" "$period" "$seconds" "$text" "$log"
			grep -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/      /'
			grep '^- lockstep: [0-9]* \(mismatches\|masked differences\) at' "$log" | sed 's/^/      /'
			failed=1
		fi
	done
done
printf 'lockstep: runs took %.1f s in all\n' "$total"
exit $failed
