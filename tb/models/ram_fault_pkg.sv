// Bit errors that the bench plants in the replay macros
package ram_fault_pkg;

    // XOR mask on the stored word, by macro and address; applied on every read
    bit [127:0] replay_flip [0:4][0:255];

    function automatic void clear_replay_flips();
        for (int m = 0; m < 5; m++)
            for (int a = 0; a < 256; a++)
                replay_flip[m][a] = '0;
    endfunction

endpackage
