# Move core_clk's falling-edge insertion delays up by half a period (588 ps),
# as when they are counted from the rising edge at time 0
/^    pin("core_clk") {$/,/^    }$/{
  /min_clock_tree_path;/,/^      }$/{
    /cell_fall(/,/^        }$/s/values("[^"]*")/values("939.62019")/
  }
  /max_clock_tree_path;/,/^      }$/{
    /cell_fall(/,/^        }$/s/values("[^"]*")/values("955.14728")/
  }
}
