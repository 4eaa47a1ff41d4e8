s/alloc_tag\[0\] == bank\[0\]/alloc_tag[1] == bank[0]/
s/retire_tag\[0\] == bank\[0\]/retire_tag[1] == bank[0]/
s/send_tag\[0\] == bank\[0\]/send_tag[1] == bank[0]/
s/retire_bank <= retire_tag\[0\];/retire_bank <= retire_tag[1];/
s/send_bank <= send_tag\[0\];/send_bank <= send_tag[1];/
