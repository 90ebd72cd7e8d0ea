#!/bin/bash
# ============================================================================
# compare_builds.sh : two build folders compared stage by stage
# ============================================================================

# compare_builds.sh <build A> <build B> [level ...]
#
# For each level (all three by default) the stage outputs are compared by
# SHA-256 in flow order, from the floorplan to the final stage, then the
# timing views and the final GDS, DEF, netlist and parasitics. The GDS
# and SPEF writers stamp the time of writing: a GDS is hashed with the
# dates of its library and structure records set to zero, and a SPEF
# without its *DATE line; every other byte counts. Each line
# gives both hashes' first 16 digits and same or DIFFERS; the first stage
# that differs is named per level. A file missing in either folder is a
# failure, never a pass. The script fails unless every file of every level
# named is the same in both.
set -uo pipefail

first=${1:?name two build folders}
second=${2:?name two build folders}
shift 2
levels=("$@")
if (( ${#levels[@]} == 0 )); then
    levels=(vcp_lane vcp_packetizer vcp_top)
fi
for folder in "$first" "$second"; do
    if [[ ! -d $folder ]]; then
        echo "compare_builds: FAIL, no folder $folder"
        exit 1
    fi
done

# Hash of a file's content, the writer's dates set aside
content_hash() {
    local file=$1
    case $file in
        *.gds)
            python3 - "$file" <<'PYTHON'
import hashlib, struct, sys
data = bytearray(open(sys.argv[1], 'rb').read())
at = 0
while at + 4 <= len(data):
    length, kind = struct.unpack('>HH', data[at:at + 4])
    if length < 4 or at + length > len(data):
        sys.exit('compare_builds: %s: no GDS record at byte %d' % (sys.argv[1], at))
    if kind in (0x0102, 0x0502):
        # BGNLIB and BGNSTR: modification and access dates
        data[at + 4:at + length] = bytes(length - 4)
    at += length
    if kind == 0x0400:
        break
print(hashlib.sha256(data).hexdigest()[:16])
PYTHON
            ;;
        *.spef)
            grep -v '^\*DATE' "$file" | sha256sum | cut -c1-16
            ;;
        *)
            sha256sum < "$file" | cut -c1-16
            ;;
    esac
}

files=(2_floorplan.odb 3_pdn.odb 4_global_place.odb 5_place.odb 6_scan.odb 6_scan_chains.txt
       7_cts.odb 8_route.odb 8_eco.odb 9_final.odb)
status=0
for level in "${levels[@]}"; do
    list=("${files[@]}")
    if [[ $level != vcp_top ]]; then
        list+=(views/${level}.lef views/${level}_slow.lib views/${level}_fast.lib views/${level}_typical.lib)
    fi
    list+=(9_final.gds 9_final.def 9_final.v 9_final.spef)
    first_differing=""
    echo "compare_builds: $level"
    for file in "${list[@]}"; do
        a=$first/$level/$file
        b=$second/$level/$file
        if [[ ! -f $a || ! -f $b ]]; then
            printf '  %-28s  missing in %s\n' "$file" "$([[ -f $a ]] && echo "$second" || echo "$first")"
            status=1
            [[ -z $first_differing ]] && first_differing="$file (missing)"
            continue
        fi
        if ! hash_a=$(content_hash "$a") || ! hash_b=$(content_hash "$b") || [[ -z $hash_a || -z $hash_b ]]; then
            printf '  %-28s  could not be hashed\n' "$file"
            status=1
            [[ -z $first_differing ]] && first_differing="$file (unreadable)"
            continue
        fi
        if [[ $hash_a == "$hash_b" ]]; then
            printf '  %-28s  %s  %s  same\n' "$file" "$hash_a" "$hash_b"
        else
            printf '  %-28s  %s  %s  DIFFERS\n' "$file" "$hash_a" "$hash_b"
            status=1
            [[ -z $first_differing ]] && first_differing=$file
        fi
    done
    if [[ -n $first_differing ]]; then
        echo "compare_builds: $level: FAIL, first difference at $first_differing"
    else
        echo "compare_builds: $level: every file the same"
    fi
done
exit $status
