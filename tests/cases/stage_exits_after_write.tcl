# Layout stage that fails after writing its result

# Write the stage's database, then stop with an error
set out $::env(BUILD_DIR)
set result [open $out/result.odb w]
puts $result "incomplete"
close $result
puts "Stage: wrote $out/result.odb, exiting with status 1"
exit 1
