# FF model without the early clock-to-output arc of sc_data[5]
/^    pin("sc_data\[5\]") {$/,/^    }$/ {
  /^      timing() {$/ {
    :group
    N
    /\n      }$/!b group
    /sdf_cond/d
  }
}
