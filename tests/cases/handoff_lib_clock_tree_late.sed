# Give core_clk the late insertion delay that the timer itself wrote at SS,
# the arrival at an engine's clock pin, below the early one
/^    pin("core_clk") {$/,/^    }$/{
  /max_clock_tree_path;/,/^      }$/{
    s/values("[^"]*")/values("176.33418")/
  }
}
