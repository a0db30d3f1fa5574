# Top coverage settings

# Parameter-switched arms of the 8-row build
[[coverage.exclude]]
module = "ime_result"
text = ["if (SOURCE_ROWS == 8) begin"]
reason = "condition_met tests the constant SOURCE_ROWS, so at 8 rows its second case list belongs to the 4-row build and no input reaches it"

[[coverage.exclude]]
module = "ime_result"
text = ["if (squares == 4'd0) begin"]
reason = "at 8 rows every region completes its four 16x16 squares (square_count gives 4 or more for regions 0 to 15, and region never passes 15), so a region without partitions exists only in the 4-row build"
