s/^      \.ce    (alloc_here\[bank\] || send_here\[bank\]),$/      .ce    (alloc_here[bank]),/
