#!/bin/sh
# Judge a flat session that the README lists as a miss: LOG is its log, REPORT its setup report, and ENDPOINTS the
# endpoints that the listing names. It passes only if the session fails on setup alone, at exactly those
# endpoints; a session that passes, or fails in any other way, fails here.
log=$1
report=$2
shift 2
fails=$(grep "^flat: FAIL" "$log")
if [ -z "$fails" ]; then
    echo "flat: listed miss in $log passes, so take it off the list"
    exit 1
fi
if [ "$(echo "$fails" | wc -l)" -ne 1 ] || ! echo "$fails" | grep -q "^flat: FAIL [a-z_]*: setup slack -"; then
    echo "flat: listed miss in $log fails otherwise than listed:"
    echo "$fails"
    exit 1
fi
count=$(echo "$fails" | sed -n 's/.* at \([0-9]*\) endpoints.*/\1/p')
if [ "$count" != "$#" ]; then
    echo "flat: listed miss in $log fails at $count endpoints, $# listed"
    exit 1
fi
seen=$(awk '/^Endpoint:/ {endpoint = $2} /slack \(VIOLATED\)/ {print endpoint}' "$report" | sort -u)
wanted=$(for endpoint in "$@"; do echo "$endpoint"; done | sort -u)
if [ -z "$seen" ] || [ "$seen" != "$wanted" ]; then
    echo "flat: listed miss in $log fails at other endpoints than listed: $(echo $seen)"
    exit 1
fi
echo "flat: listed miss, $(echo "$fails" | sed 's/^flat: FAIL //') at $(echo $seen)"
