// Response scoreboard

package scoreboard_pkg;

    import link_pkg::*;
    import hornpipe_ref_pkg::*;

    typedef enum int {
        EXPECT_DONE,
        EXPECT_ERROR,
        EXPECT_EITHER
    } expectation_t;

    typedef struct {
        packet_t request;
        packet_t response;
        bit known[4];
        int unsigned versions[4];
        expectation_t expectation;
        bit stale;
        longint order;
    } entry_t;

    class scoreboard;

        hornpipe_ref model;
        entry_t outstanding[bit [7:0]];
        int errors;
        int checked;
        int stale_answers;
        longint order;
        bit [7:0] next_tag;

        function new(hornpipe_ref reference);
            model = reference;
            errors = 0;
            checked = 0;
            stale_answers = 0;
            order = 0;
            next_tag = 0;
        endfunction

        function void report_error(string text);
            errors++;
            $display("ERROR %0t scoreboard: %s", $time, text);
        endfunction

        function bit tag_available();
            return outstanding.size() < 256;
        endfunction

        function bit [7:0] allocate_tag();
            while (outstanding.exists(next_tag)) next_tag++;
            allocate_tag = next_tag;
            next_tag++;
        endfunction

        // Register a request in arrival order
        function void expect_request(packet_t request, expectation_t expectation);
            entry_t entry;
            if (outstanding.exists(request.tag)) report_error($sformatf("tag %0d reused while outstanding", request.tag));
            entry.request = request;
            entry.expectation = expectation;
            entry.stale = 1'b0;
            entry.order = order++;
            entry.response = model.respond(request, expectation == EXPECT_ERROR, entry.known, entry.versions);
            if (expectation == EXPECT_EITHER && request.command == CMD_WRITE) model.forget(request);
            outstanding[request.tag] = entry;
        endfunction

        // Requests in flight whose outcome a reset has made uncertain
        function void make_stale(bit foreign_only);
            foreach (outstanding[tag]) begin
                if (outstanding[tag].stale) continue;
                if (foreign_only && model.is_local(outstanding[tag].request)) continue;
                outstanding[tag].stale = 1'b1;
                if (outstanding[tag].request.command == CMD_WRITE) model.forget(outstanding[tag].request);
            end
        endfunction

        function void clear_stale();
            bit [7:0] tags[$];
            foreach (outstanding[tag]) if (outstanding[tag].stale) tags.push_back(tag);
            foreach (tags[i]) outstanding.delete(tags[i]);
        endfunction

        function int pending();
            int count;
            count = 0;
            foreach (outstanding[tag]) if (!outstanding[tag].stale) count++;
            return count;
        endfunction

        function int pending_local();
            int count;
            count = 0;
            foreach (outstanding[tag]) if (!outstanding[tag].stale && model.is_local(outstanding[tag].request)) count++;
            return count;
        endfunction

        // A reset may lose a foreign response in flight, but one that arrives must be whole: a READ_RESP for a
        // foreign READ carries the words that were known when the READ was sent
        function void check_stale(packet_t response, entry_t entry);
            if (model.is_local(entry.request) || response.command != CMD_READ_RESP) return;
            if (entry.response.command != CMD_READ_RESP || response.length != entry.response.length ||
                response.address != entry.response.address) begin
                report_error($sformatf("stale %s does not answer %s", describe(response), describe(entry.request)));
                return;
            end
            for (int i = 0; i < int'(response.length); i++) begin
                if (entry.known[i] && response.data[i] != entry.response.data[i])
                    report_error($sformatf("stale %s word %0d is %h, expected %h", describe(response), i,
                                           response.data[i], entry.response.data[i]));
            end
        endfunction

        function void check(packet_t response);
            entry_t entry;
            packet_t expected;
            bit as_error;
            if (!outstanding.exists(response.tag)) begin
                report_error($sformatf("%s has no outstanding request", describe(response)));
                return;
            end
            entry = outstanding[response.tag];
            outstanding.delete(response.tag);
            if (entry.stale) begin
                stale_answers++;
                check_stale(response, entry);
                return;
            end
            checked++;

            // Same-word requests are answered in arrival order
            foreach (outstanding[tag]) begin
                if (!outstanding[tag].stale && outstanding[tag].order < entry.order &&
                    hornpipe_ref::overlaps(outstanding[tag].request, entry.request))
                    report_error($sformatf("%s answered before older %s on the same words", describe(response),
                                           describe(outstanding[tag].request)));
            end

            as_error = response.command == CMD_ERROR_RESP;
            if (entry.expectation == EXPECT_EITHER && as_error) begin
                expected = model.respond(entry.request, 1'b1, entry.known, entry.versions);
            end else begin
                expected = entry.response;
            end
            if (response.command != expected.command || response.cube != expected.cube ||
                response.length != expected.length || response.vault != expected.vault ||
                response.bank != expected.bank || response.address != expected.address) begin
                report_error($sformatf("got %s, expected %s for %s", describe(response), describe(expected),
                                       describe(entry.request)));
                return;
            end
            if (response.command == CMD_READ_RESP) begin
                for (int i = 0; i < int'(response.length); i++) begin
                    if (!entry.known[i]) begin
                        model.learn(entry.request, i, response.data[i], entry.versions[i]);
                    end else if (response.data[i] != expected.data[i]) begin
                        report_error($sformatf("%s word %0d is %h, expected %h", describe(response), i,
                                               response.data[i], expected.data[i]));
                    end
                end
            end
        endfunction

    endclass

endpackage
