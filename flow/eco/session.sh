#!/bin/sh
# ----------------------------------------------------------------------------
# session.sh  Runs one ECO session and keeps its console
# ----------------------------------------------------------------------------

# OpenROAD writes its -log file only when it exits, so a session that is
# killed leaves that file empty, and the line that names a Tcl error goes to
# the console alone. The console is therefore written to the log as it
# comes, and the session's exit status, signal, time and peak memory are
# added at its end. A failure also prints the last lines of the log.
log=$1
shift
start=$(date +%s)

# ---------------------------------------------------------------- session
if [ -x /usr/bin/time ]; then
    /usr/bin/time -f "%M" -o "$log.peak" "$@" > "$log" 2>&1
    status=$?
    peak="$(tail -n 1 "$log.peak") kB"
    rm -f "$log.peak"
else
    "$@" > "$log" 2>&1
    status=$?
    peak="not measured"
fi

# ---------------------------------------------------------------- end
seconds=$(($(date +%s) - start))
if [ "$status" -gt 128 ]; then
    ending="signal $(kill -l $((status - 128))) (exit status $status)"
else
    ending="exit status $status"
fi
echo "session: $ending after $seconds s, peak memory $peak" >> "$log"
if [ "$status" -ne 0 ]; then
    {
        echo "session: $log ended with $ending after $seconds s, peak memory $peak"
        echo "session: last lines of $log"
        tail -n 30 "$log"
    } >&2
fi
exit "$status"
