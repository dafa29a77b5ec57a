replace_sources() {
  # Each replacement takes the place of the design file of the same name in the array named first.
  local -n sources="$1"
  shift
  local replacement index found
  for replacement in "$@"; do
    found=0
    for index in "${!sources[@]}"; do
      if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
        sources[$index]="$replacement"
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "$replacement replaces no design file"
      return 1
    fi
  done
}
