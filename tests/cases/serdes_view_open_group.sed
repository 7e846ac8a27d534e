# SerDes case: one closing brace lost in the max view
0,/^    }$/{/^    }$/d}
