# Turns the SRAM of channel buffer 3 in a DEF in place, from FS to N, so that its pins face south
set -e
def=$1
pattern='g_slice\\\[3\\\]\.u_slice\.u_buffer\.u_macro '
grep -q -E "$pattern.*\) FS ;" "$def" || { echo "no FS placement of channel buffer 3 in $def"; exit 1; }
sed -i -E "/$pattern/s/\) FS ;/) N ;/" "$def"
grep -E "$pattern.*\) N ;" "$def"
