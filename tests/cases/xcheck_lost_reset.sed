# the stream's output valid keeps its value through a core reset
/if (!rst_n) begin/,/end else/{
/m_tvalid <= 1'b0;/d
}
