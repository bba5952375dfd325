#!/usr/bin/env bash
# Verilator with line coverage, for the benches of scripts/coverage.sh
set -u
real=${COVERAGE_VERILATOR:?path of the real verilator}
data=${COVERAGE_DATA:?folder for the coverage files}
cap=${COVERAGE_BUILD_JOBS:-2}

# Hold every build to the job cap, -j 0 included
arguments=()
mdir=obj_dir
binary=""
lint=no
while [ $# -gt 0 ]; do
  case "$1" in
    -j)
      arguments+=(-j "$cap")
      [ $# -gt 1 ] && shift
      ;;
    -Mdir)
      mdir=$2
      arguments+=("$1" "$2")
      shift
      ;;
    -o)
      binary=$2
      arguments+=("$1" "$2")
      shift
      ;;
    --lint-only)
      lint=yes
      arguments+=("$1")
      ;;
    *)
      arguments+=("$1")
      ;;
  esac
  shift
done

if [ "$lint" = yes ] || [ -z "$binary" ]; then
  exec "$real" "${arguments[@]}"
fi

"$real" --coverage-line "${arguments[@]}" || exit $?

# Put a launcher in place of the binary, so that every run writes its own coverage file
case "$binary" in
  /*) path=$binary ;;
  *) path=$mdir/$binary ;;
esac
if [ ! -x "$path" ]; then
  echo "coverage_verilator: $path was not built" >&2
  exit 1
fi

# Keep the launcher of an earlier build that make did not relink, since moving it over the binary would
# make the launcher start itself
if [ "$(sed -n 2p "$path" 2>/dev/null)" = "# coverage launcher" ] && [ -x "$path.covered" ]; then
  echo "coverage_verilator: $path was not relinked, its launcher stays"
  exit 0
fi

# Name each coverage file after the build folder below build/
folder=$(cd "$mdir" && pwd)
folder=${folder##*/build/}
mv -f "$path" "$path.covered"
cat >"$path" <<EOF
#!/usr/bin/env bash
# coverage launcher
mkdir -p "$data"
file=\$(mktemp "$data/${folder//\//-}-XXXXXX.dat")
exec "$(cd "$(dirname "$path")" && pwd)/$(basename "$path").covered" +verilator+coverage+file+"\$file" "\$@"
EOF
chmod +x "$path"
echo "coverage_verilator: $path writes its coverage into $data"
