# Deadline ports, which only the final revision uses
[[allow]]
what = "constant_output"
names = ["disp_data[112]"]
reason = "Interface, Dispatch requests: bit 112 (deadline) is zero in the base revision"

[[allow]]
what = "unread_input"
names = ["db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]"]
reason = "Interface, Doorbell word: bits 54:43 (deadline) are ignored in the base revision"
