# drops one write-back pin of the outer edge from the pin map
/^outer_wb_data\[17\],/d
