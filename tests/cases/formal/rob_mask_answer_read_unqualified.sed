s/^  assign check_outstanding = outstanding\[check_tag\] && !(answer_valid && answer_tag == check_tag);$/  assign check_outstanding = outstanding[check_tag] \&\& !(answer_tag == check_tag);/
