s/^      \.approach(stage1_valid & stage1_links\[link\]),$/      .approach(!stage1_valid \& stage1_links[link]),/
