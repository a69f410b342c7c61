# Drop the early arc of pwr_req, the first timing group of the pin
/^    pin("pwr_req") {$/,/^      }$/{
  /^      timing() {$/,/^      }$/d
}
