s/^  assign issue_enable = tagged_pop;$/  assign issue_enable = issue_valid;/
