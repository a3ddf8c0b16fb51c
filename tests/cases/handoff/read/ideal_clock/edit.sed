/timing_type : m[a-z]*_clock_tree_path/,/^      }$/ {
  /values(/ s/[0-9][0-9.]*/0/g
}
