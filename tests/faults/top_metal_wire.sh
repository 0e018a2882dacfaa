#!/bin/sh
# deliberate test bug: the first Metal5 segment of a signal net in the DEF moves to TopMetal1
set -e
awk '/^NETS /{nets = 1} nets && !done && /ROUTED Metal5 /{sub(/ROUTED Metal5 /, "ROUTED TopMetal1 "); done = 1} {print}' "$1" > "$1.fault"
mv "$1.fault" "$1"
