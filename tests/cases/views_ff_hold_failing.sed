# FF model whose hold check at fr_valid asks for 400 ps at every slew
/^    pin("fr_valid") {$/,/^    }$/ {
  /^      timing() {$/ {
    :group
    N
    /\n      }$/!b group
    /hold_rising/s/\([",]\)-\{0,1\}[0-9][0-9.]*/\1400/g
  }
}
